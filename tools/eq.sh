#!/bin/sh
set -eu
tools=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
work=$(realpath "$1")
netlist=$2
stages=$3
shift 3

# the checker refuses links and inputs in its working folder
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# reference without the scan outputs, which only layout drives
gatesyn ref --top vaf -G "SLOTS=$SLOTS" $(printf -- '--lib %s ' $SLOW_LIBS) \
  --remove-port scan_out --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" "$@" 2> "$work/reference.log"

# netlist copy in which scan_out is an inner wire
sed -e '0,/);/ s/ scan_out,//' \
    -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/vaf.v"
if ! grep -q '^ *wire \[15:0\] scan_out;' "$work/in/vaf.v"; then
  echo "eq.sh: no scan_out output declaration found in $netlist" >&2
  exit 1
fi

# EQ_GOLDEN may name a synthesized netlist to compare with in place of the rtl, without the synthesis stages
# as hints; its scan outputs become inner wires as the candidate's do
EQ_GOLDEN_FILE=in/reference.v
if [ -n "${EQ_GOLDEN:-}" ]; then
  sed -e '0,/);/ s/ scan_out,//' \
      -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
      "$EQ_GOLDEN" > "$work/in/golden.v"
  if ! grep -q '^ *wire \[15:0\] scan_out;' "$work/in/golden.v"; then
    echo "eq.sh: no scan_out output declaration found in $EQ_GOLDEN" >&2
    exit 1
  fi
  EQ_GOLDEN_FILE=in/golden.v
fi

LIBERTY_LIST=$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')
export LIBERTY_LIST EQ_THREADS EQ_GOLDEN_FILE
envsubst < "$tools/eq.yaml" > "$work/job.yaml"
if [ -n "${EQ_GOLDEN:-}" ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
