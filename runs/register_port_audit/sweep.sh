#!/bin/bash
# usage: sweep.sh vvp extra-args...
vvp_file=$1; shift
for core in 889 800; do
  for reg in 5000 5500 6000 6400 7111; do
    if [ $core = 800 ] && [ $reg = 7111 ]; then continue; fi
    for seed in 11 12 13 14 15 16; do
      out=$(vvp -n $vvp_file +core_ps=$core +reg_ps=$reg +seed=$seed +transactions=4000 "$@")
      res=$(echo "$out" | grep -E "XREG (PASS|FAIL)")
      nf=$(echo "$out" | grep -c "^FAIL")
      first=$(echo "$out" | grep "^FAIL" | sed 's/.*ps: //' | sort | uniq -c | tr '\n' ';')
      echo "core $core reg $reg seed $seed: $res $first"
    done
  done
done
