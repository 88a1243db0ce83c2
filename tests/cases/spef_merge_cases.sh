#!/usr/bin/env bash
# flow/spef_merge.py on small SPEFs: a good merge resolves the estimate's
# name map into names, scales its values to the extracted file's units and
# drops the extracted section; a listed net that the estimate lacks, a
# divider that differs and an unknown unit must fail.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
spef() {  # $1 file, $2 capacitance unit, $3 net a's id, $4 net b's id, $5 divider, $6 resistance unit
  cat > "$1" <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER ${5:-/}
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 $2
*R_UNIT 1 ${6:-OHM}
*L_UNIT 1 HENRY

*NAME_MAP
*$3 net_a
*$4 net\\[1\\]
*9 u1

*D_NET *$3 0.001
*CONN
*I *9:A I
*CAP
1 *$3:1 0.001
*RES
1 *$3:1 *9:A 10.0
*END

*D_NET *$4 0.002
*CONN
*I *9:Y O
*CAP
1 *$4:1 0.002
*RES
1 *$4:1 *9:Y 0.5
*END
SPEF
}
spef "$work/x.spef" PF 1 2
spef "$work/e.spef" FF 5 6 / KOHM
printf 'net[1]\n' > "$work/nets.txt"
python3 flow/spef_merge.py "$work/x.spef" "$work/nets.txt" "$work/e.spef" "$work/out.spef"
grep -q '^\*D_NET \*1 0.001' "$work/out.spef" || { echo "spef_merge: the kept net is missing"; exit 1; }
grep -q '^\*D_NET net\\\[1\\\] 2e-06' "$work/out.spef" || { echo "spef_merge: the estimated net is not written by name in PF"; exit 1; }
grep -q '^1 net\\\[1\\\]:1 2e-06' "$work/out.spef" || { echo "spef_merge: a capacitance is not written by name in PF"; exit 1; }
grep -q '^1 net\\\[1\\\]:1 u1:Y 500' "$work/out.spef" || { echo "spef_merge: a resistance is not written in OHM"; exit 1; }
[ "$(grep -c '^\*D_NET' "$work/out.spef")" -eq 2 ] || { echo "spef_merge: the extracted section of net[1] was kept"; exit 1; }
printf 'net[1]\nnet_c\n' > "$work/missing.txt"
if python3 flow/spef_merge.py "$work/x.spef" "$work/missing.txt" "$work/e.spef" "$work/out2.spef"; then
  echo "spef_merge: passed with a listed net that the estimate lacks"; exit 1
fi
spef "$work/f.spef" PF 5 6 .
if python3 flow/spef_merge.py "$work/x.spef" "$work/nets.txt" "$work/f.spef" "$work/out3.spef"; then
  echo "spef_merge: passed with a different divider"; exit 1
fi
spef "$work/g.spef" XF 5 6
if python3 flow/spef_merge.py "$work/x.spef" "$work/nets.txt" "$work/g.spef" "$work/out4.spef"; then
  echo "spef_merge: passed with an unknown unit"; exit 1
fi
echo "spef_merge cases: PASS"
