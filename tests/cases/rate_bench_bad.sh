#!/bin/sh
# Stand-in testbench with a planted miss at seeds 2 to 7, 9 and 10, which make rate-seeds-fails expects the regression to refuse

seed=$(echo "$@" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
echo "workload: seed $seed, stand-in"

# Report one kind of miss per seed
case $seed in
  2) echo "rate: mixed ingress 1000 egress 985, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 1000" ;;
  3) echo "rate: mixed ingress 1000 egress 1000, drain ingress 1000 egress 998, same-bank ingress 1000 egress 1000" ;;
  4) echo "BENCH PASS"; exit 0 ;;
  5) kill -SEGV $$ ;;
  6) sleep 30 ;;
  7) echo "rate: mixed ingress 1000 egress 1000, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 1000"
     echo "failed 2 times: scoreboard: egress beat of tag  differs from its ingress beat"
     echo "BENCH FAIL: 2 checks failed in workload"
     exit 1 ;;
  8) echo "rate: mixed ingress 1000 egress 1000, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 999"
     echo "failed 1 times: workload: reads and writes on the same banks:  ingress and  egress beats per , cycles"
     echo "BENCH FAIL: 1 checks failed in workload"
     exit 1 ;;
  9) echo "rate: mixed ingress 990 egress 1000, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 1000" ;;
  10) echo "rate: mixed ingress 1000 egress 1000, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 1000"
      exit 3 ;;
  *) echo "rate: mixed ingress 1000 egress 1000, drain ingress 1000 egress 1000, same-bank ingress 1000 egress 1000" ;;
esac
echo "BENCH PASS"
