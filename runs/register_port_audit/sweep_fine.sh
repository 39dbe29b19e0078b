#!/bin/bash
vvp_file=$1; shift
for core in 889 800; do
  for mult in 1.0 1.2 1.4 1.6 1.8 2.0 2.2 2.4 2.6 2.8 3.0 3.5 4.0; do
    reg=$(python3 -c "print(int(round($core*$mult)))")
    fails=0; kinds=""
    for seed in 31 32 33 34 35 36 37 38; do
      out=$(vvp -n $vvp_file +core_ps=$core +reg_ps=$reg +seed=$seed +transactions=3000 "$@")
      if echo "$out" | grep -q "XREG FAIL"; then fails=$((fails+1)); fi
      kinds="$kinds$(echo "$out" | grep "^FAIL" | sed 's/.*ps: //; s/ (transaction.*//')
"
    done
    echo "core $core ratio $mult: $fails/8 seeds fail; $(echo "$kinds" | grep -v '^$' | sort | uniq -c | tr '\n' ';' | tr -s ' ')"
  done
done
