#!/bin/sh
# Stand-in testbench with a planted miss at seeds 2 to 8 and 10 to 13, which make half-follow-fails expects the regression to refuse, and a listed miss at seed 9

seed=$(echo "$@" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
credits=$(echo "$@" | sed -n 's/.*+mem_credits=\([0-9]*\).*/\1/p')
window=$(echo "$@" | sed -n 's/.*+window_cycles=\([0-9]*\).*/\1/p')
echo "half_follow: seed $seed, stand-in"

# Print the parts and the rate line of a window as INGRESS EGRESS [WINDOW [CREDITS]]
report() {
  measured=${3:-$window}
  start=0
  part=0
  while [ "$start" -lt "$measured" ]; do
    end=$((start + 20000))
    [ "$end" -gt "$measured" ] && end=$measured
    part=$((part + 1))
    echo "half-follow: part $part cycles $start to $end ingress $1 egress $2"
    start=$end
  done
  echo "half-follow: seed $seed credits ${4:-$credits} window $measured ingress $1 egress $2 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return"
}

# Print the counters line with REFUSED packets dropped
counters() {
  echo "[400000] half_follow: counters: RX 9000, ADMITTED $((9000 - $1)), DROPLEN 0, DROPQ+DROPBUF $1, LENERR 0, FREECLR 0, TX $((9000 - $1))"
}

# Report one kind of miss per seed
case $seed in
  2) report 1000.00 998.95
     counters 0
     echo "failed 1 times: half_follow: half-follow rate:  ingress and  egress beats per , cycles"
     echo "BENCH FAIL: 1 checks failed in half_follow"
     exit 1 ;;
  3) report 990.50 1000.00 ;;
  4) counters 0
     echo "BENCH PASS"; exit 0 ;;
  5) kill -SEGV $$ ;;
  6) sleep 30 ;;
  7) report 1000.00 1000.00
     counters 0
     echo "failed 2 times: scoreboard: egress beat of tag  differs from its ingress beat"
     echo "BENCH FAIL: 2 checks failed in half_follow"
     exit 1 ;;
  8) report 1000.00 1000.00
     counters 0
     exit 3 ;;
  9) report 1000.00 999.60
     counters 0
     echo "failed 1 times: half_follow: half-follow rate:  ingress and  egress beats per , cycles"
     echo "BENCH FAIL: 1 checks failed in half_follow"
     exit 1 ;;
  10) report 1000.00 1000.00 20000 ;;
  11) report 1000.00 1000.00 "$window" $((credits + 1)) ;;
  12) report 1000.00 1000.00
      counters 1
      echo "BENCH PASS"; exit 0 ;;
  13) echo "half-follow: part 1 cycles 0 to 20000 ingress 1000.00 egress 1000.00"
      echo "half-follow: seed $seed credits $credits window $window ingress 1000.00 egress 1000.00 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return" ;;
  *) report 1000.00 1000.00 ;;
esac
counters 0
echo "BENCH PASS"
