#!/usr/bin/env bash
# ==============================================================================
#  run_scan.sh  Build and run the scan shift testbench of one level
# ==============================================================================
#
#  run_scan.sh DIR TOP NETLIST CHAINS [BLOCK BLOCK_NETLIST BLOCK_CHAINS INSTANCE...]
#
#  Exits 0 on SCAN PASS, 1 on SCAN FAIL with the whole table printed, and 2
#  when the bench could not be built or did not finish.

set -u

dir=$1
top=$2
netlist=$3
chains=$4
shift 4
block=
block_netlist=
block_chains=
instances=()
if [ $# -gt 0 ]; then
    block=$1
    block_netlist=$2
    block_chains=$3
    shift 3
    instances=("$@")
fi

SCAN_SIM=${SCAN_SIM:-icarus}
VERILATOR=${VERILATOR:-verilator}
SCAN_CELLS=${SCAN_CELLS:-build/scan_sim/cells.v}
SCAN_SRAM=${SCAN_SRAM:-tb/fakeregfile_128x64.sv}
SCAN_JOBS=${SCAN_JOBS:-4}
SCAN_TIMEOUT=${SCAN_TIMEOUT:-600}

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

for file in "$netlist" "$chains" $block_netlist $block_chains "$SCAN_CELLS" "$SCAN_SRAM"; do
    if [ ! -s "$file" ]; then
        echo "scan $top: missing $file"
        exit 2
    fi
done
rm -rf "$dir"
mkdir -p "$dir"
echo "scan $top: $netlist $block_netlist"

bench_arguments=(--top "$top" --netlist "$netlist" --chains "$chains" --out "$dir")
if [ -n "$block" ]; then
    bench_arguments+=(--block "$block" --block-netlist "$block_netlist" --block-chains "$block_chains"
                      --instances "${instances[@]}")
fi
if ! python3 tests/scan/scan_bench.py "${bench_arguments[@]}" > "$dir/bench.log" 2>&1; then
    cat "$dir/bench.log"
    echo "scan $top: no testbench"
    exit 2
fi
cat "$dir/bench.log"

# ------------------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------------------

# Icarus builds the whole unit in about a minute, where a Verilator build of
# it ran past ten minutes, so Icarus is the default.
sources=("$SCAN_CELLS" "$SCAN_SRAM" $block_netlist "$netlist" tests/scan/scan_tb.sv)
start=$(date +%s)
case "$SCAN_SIM" in
    icarus)
        timeout "$SCAN_TIMEOUT" iverilog -g2012 -s scan_tb -I"$dir" -o "$dir/scan_tb.vvp" \
            "${sources[@]}" > "$dir/build.log" 2>&1
        ;;
    verilator)
        timeout "$SCAN_TIMEOUT" "$VERILATOR" --binary --timing -j "$SCAN_JOBS" \
            -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
            --top-module scan_tb --Mdir "$dir/obj" -o scan_tb -I"$dir" \
            "${sources[@]}" > "$dir/build.log" 2>&1
        ;;
    *)
        echo "scan $top: unknown simulator $SCAN_SIM"
        exit 2
        ;;
esac
if [ $? -ne 0 ]; then
    tail -n 30 "$dir/build.log"
    echo "scan $top: build failed or timed out"
    exit 2
fi
built=$(date +%s)

# ------------------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------------------

if [ "$SCAN_SIM" = icarus ]; then
    timeout "$SCAN_TIMEOUT" vvp -n "$dir/scan_tb.vvp" > "$dir/run.log" 2>&1
else
    timeout "$SCAN_TIMEOUT" "$dir/obj/scan_tb" > "$dir/run.log" 2>&1
fi
status=$?
finished=$(date +%s)

# The simulators' own closing lines are skipped.
grep -v '^- \|\$finish called\|^FIGURE' "$dir/run.log"
echo "scan $top: build $((built - start)) s, run $((finished - built)) s"

expected=$(sed -n 's/^FIGURE scan_chains //p' "$dir/run.log")
rows=$(grep -cE '^[0-9]+ .* (PASS|FAIL) ' "$dir/run.log")
last=$(grep -v '^- \|\$finish called' "$dir/run.log" | tail -n 1)
if [ $status -ne 0 ] || grep -q '%Error\|^ERROR\|watchdog' "$dir/run.log" \
        || [ -z "$expected" ] || [ "$rows" != "$expected" ]; then
    echo "scan $top: the bench did not finish (exit $status, $rows rows)"
    exit 2
fi
case "$last" in
    "SCAN PASS") exit 0 ;;
    "SCAN FAIL"*) exit 1 ;;
    *) echo "scan $top: no verdict"; exit 2 ;;
esac
