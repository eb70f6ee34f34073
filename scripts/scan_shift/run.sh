#!/usr/bin/env bash
set -u
here=$PWD
cd "$(dirname "$0")/../.."
root=$PWD

level=
netlist=
partition=
record=
out=
limit=600
seed=1

fail() {
  echo "SCAN_SHIFT FAIL ${level:-level unknown}: $*"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift/run.sh --level iqt_carrier|iqt_top --netlist FILE --record FILE"
  echo "         [--partition-netlist FILE] [--out DIR] [--timeout SECONDS] [--seed N]"
  echo "A netlist is a Verilog file or an OpenDB database, which is written out as Verilog first."
  echo "iqt_top needs --partition-netlist, the netlist of iqt_carrier that is linked under it."
}

while [ $# -gt 0 ]; do
  case $1 in
    -h|--help) usage; exit 0 ;;
    --level|--netlist|--partition-netlist|--record|--out|--timeout|--seed)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --level) level=$2 ;;
        --netlist) netlist=$2 ;;
        --partition-netlist) partition=$2 ;;
        --record) record=$2 ;;
        --out) out=$2 ;;
        --timeout) limit=$2 ;;
        --seed) seed=$2 ;;
      esac
      shift 2 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done

case $level in
  iqt_carrier) top=0 ;;
  iqt_top) top=1 ;;
  *) usage; level=; fail "--level must be iqt_carrier or iqt_top" ;;
esac
[ -n "$netlist" ] || fail "--netlist is required"
[ -n "$record" ] || fail "--record is required"
[ $top -eq 0 ] || [ -n "$partition" ] || fail "iqt_top needs --partition-netlist"
[ $top -eq 1 ] || [ -z "$partition" ] || fail "--partition-netlist is only for iqt_top"
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "--timeout takes whole seconds above 0, not $limit"
[[ $seed =~ ^[0-9]+$ ]] || fail "--seed takes a whole number, not $seed"

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$here/$1" ;;
  esac
}
netlist=$(absolute "$netlist")
record=$(absolute "$record")
[ -z "$partition" ] || partition=$(absolute "$partition")
if [ -z "$out" ]; then
  out=$root/build/scan_shift/$level
else
  out=$(absolute "$out")
fi

for tool in verilator timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models cannot be found"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "cell models not found in $kit"
[ -r "$record" ] || fail "chain record $record not found"
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out"/*.log "$out"/obj "$out"/stimulus.txt "$out"/response.txt

# NETLISTS
# A database is written out as Verilog so that the simulation sees the stitched chains.
sources=()
add_netlist() {
  local source=$1
  local name=$2
  [ -r "$source" ] || fail "netlist $source not found"
  case $source in
    *.odb)
      command -v openroad > /dev/null || fail "openroad is not on PATH, so $source cannot be written out"
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/$name.tcl"
      timeout 300 openroad -no_init -no_splash -exit -threads 2 "$out/$name.tcl" > "$out/$name.log" 2>&1 \
        || fail "cannot write $source as Verilog, see $out/$name.log"
      sources+=("$out/$name.v") ;;
    *) sources+=("$source") ;;
  esac
}
add_netlist "$netlist" $level
design=${sources[0]}
[ $top -eq 0 ] || add_netlist "$partition" iqt_carrier
grep -q "^module $level\b" "$design" || fail "$design holds no module $level"

# CELL MODELS
python3 scripts/scan_shift/cells.py --kit "$kit" --out "$out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cannot build the cell models, see $out/cells.log"

# STIMULUS
cycles=$(python3 scripts/scan_shift/chains.py stimulus --level $level --record "$record" \
  --stimulus "$out/stimulus.txt" --seed "$seed") || { echo "$cycles"; exit 1; }

# COMPILE
# Verilator folds scan_en = 1 into the scan flops, so only the shift paths are simulated
# and the top runs in seconds. A floating SI reads as 0 in its two-state model.
# The C++ is built at -O0 because the build, not the run, takes the time.
timeout 600 verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module scan_shift_tb -GTOP=$top -Mdir "$out/obj" -o scan_shift \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" "$out/cells.v" sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
  tests/scan_shift/scan_shift_tb.sv > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after 600 s, see $out/compile.log"
if [ $status -ne 0 ]; then
  first=$(grep -m 1 -E '%Error|error:' "$out/compile.log")
  fail "compile failed ($first), see $out/compile.log"
fi

# SIMULATE
timeout "$limit" "$out/obj/scan_shift" +cycles="$cycles" +stimulus="$out/stimulus.txt" \
  +response="$out/response.txt" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $limit s, see $out/sim.log"
[ $status -ne 0 ] && fail "simulation exited with $status, see $out/sim.log"
grep -q -E '%Error|%Fatal' "$out/sim.log" && fail "simulation reported an error, see $out/sim.log"

# CHECK
python3 scripts/scan_shift/chains.py check --level $level --record "$record" \
  --stimulus "$out/stimulus.txt" --response "$out/response.txt" --seed "$seed"
