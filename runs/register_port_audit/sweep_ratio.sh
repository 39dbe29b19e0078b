#!/bin/bash
vvp_file=$1; shift
for core in 889 800; do
  for mult in 1.0 1.25 1.5 2.0 2.5 3.0 3.5 4.0 4.5 5.0 6.0 7.0 8.0; do
    reg=$(python3 -c "print(int(round($core*$mult)))")
    for seed in 21 22 23 24; do
      out=$(vvp -n $vvp_file +core_ps=$core +reg_ps=$reg +seed=$seed +transactions=3000 "$@")
      res=$(echo "$out" | grep -oE "XREG (PASS|FAIL)")
      first=$(echo "$out" | grep "^FAIL" | sed 's/.*ps: //; s/ (transaction.*//' | sort | uniq -c | tr '\n' ';' | tr -s ' ')
      echo "core $core ratio $mult reg $reg seed $seed: $res $first"
    done
  done
done
