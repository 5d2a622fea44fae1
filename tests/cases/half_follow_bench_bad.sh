#!/bin/sh
# Stand-in testbench with a planted miss at seeds 2 to 8, which make half-follow-fails expects the regression to refuse, and a listed miss at seed 9

seed=$(echo "$@" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
echo "half_follow: seed $seed, stand-in"

# Report one kind of miss per seed
case $seed in
  2) echo "half-follow: seed 2 ingress 1000.00 egress 998.95 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return"
     echo "failed 1 times: half_follow: half-follow rate:  ingress and  egress beats per , cycles"
     echo "BENCH FAIL: 1 checks failed in half_follow"
     exit 1 ;;
  3) echo "half-follow: seed 3 ingress 990.50 egress 1000.00 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return" ;;
  4) echo "BENCH PASS"; exit 0 ;;
  5) kill -SEGV $$ ;;
  6) sleep 30 ;;
  7) echo "half-follow: seed 7 ingress 1000.00 egress 1000.00 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return"
     echo "failed 2 times: scoreboard: egress beat of tag  differs from its ingress beat"
     echo "BENCH FAIL: 2 checks failed in half_follow"
     exit 1 ;;
  8) echo "half-follow: seed 8 ingress 1000.00 egress 1000.00 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return"
     exit 3 ;;
  9) echo "half-follow: seed 9 ingress 1000.00 egress 999.60 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return"
     echo "failed 1 times: half_follow: half-follow rate:  ingress and  egress beats per , cycles"
     echo "BENCH FAIL: 1 checks failed in half_follow"
     exit 1 ;;
  *) echo "half-follow: seed $seed ingress 1000.00 egress 1000.00 beats per 1,000 cycles, 6000 descriptors held, 0 cycles without a return" ;;
esac
echo "BENCH PASS"
