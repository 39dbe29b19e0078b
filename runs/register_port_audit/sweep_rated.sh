#!/bin/bash
vvp_file=$1; shift
for core in 889 800; do
  for reg in 5000 5250 5500 6000 6400 7111; do
    if [ $core = 800 ] && [ $reg = 7111 ]; then continue; fi
    fails=0; kinds=""
    for seed in $(seq 41 56); do
      out=$(vvp -n $vvp_file +core_ps=$core +reg_ps=$reg +seed=$seed +transactions=4000 "$@")
      if echo "$out" | grep -q "XREG FAIL"; then fails=$((fails+1)); fi
      kinds="$kinds$(echo "$out" | grep "^FAIL" | sed 's/.*ps: //; s/ (transaction.*//')
"
    done
    echo "core $core reg $reg: $fails/16 seeds fail; $(echo "$kinds" | grep -v '^$' | sort | uniq -c | tr '\n' ';' | tr -s ' ')"
  done
done
