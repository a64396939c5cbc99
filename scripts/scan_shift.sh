#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-}
build=${SCAN_BUILD:-build/scan}
simulator=${SCAN_SIMULATOR:-verilator}
limit=${SCAN_TIMEOUT:-1800}
threads=4
helper="python3 $root/scripts/scan_shift/scan_shift.py"
export TMPDIR=${TMPDIR:-/tmp}

case $level in
    tile|top|test) ;;
    *)
        echo "usage: scripts/scan_shift.sh tile [TILE_DB_OR_NETLIST]"
        echo "       scripts/scan_shift.sh top [TOP_DB_OR_NETLIST [TILE_DB_OR_NETLIST]]"
        echo "       scripts/scan_shift.sh test [TILE_DB_OR_NETLIST]"
        exit 2 ;;
esac
tile_source=${SCAN_TILE:-build/ymir_tile/final.odb}
top_source=${SCAN_TOP:-build/ymir_led/final.odb}
if [ $level = top ]; then
    top_source=${2:-$top_source}
    tile_source=${3:-$tile_source}
else
    tile_source=${2:-$tile_source}
fi

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

# Write a netlist from a database, or take a netlist as it is, and rewrite
# it only when the source has changed
netlist() {
    local source=$1 target=$2 key
    [ -s "$source" ] || fail "missing $source"
    case $source in
        *.v) cp "$source" "$target"; return ;;
        *.odb) ;;
        *) fail "$source is neither an .odb nor a .v file" ;;
    esac
    key=$(cat "$source" scripts/scan_shift/write_netlist.tcl | sha256sum | cut -c1-32)
    if [ -s "$target" ] && [ "$key" = "$(cat "$target.key" 2>/dev/null)" ]; then
        echo "scan-shift: $target is up to date with $source"
        return
    fi
    echo "scan-shift: writing $target from $source"
    rm -f "$target" "$target.key"
    SCAN_DB=$(realpath "$source") SCAN_NETLIST=$(realpath -m "$target") \
        timeout 900 openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl \
        > "$target.log" 2>&1 || { tail -20 "$target.log"; fail "openroad could not write $target"; }
    [ -s "$target" ] || fail "openroad wrote no $target"
    echo "$key" > "$target.key"
}

# Build functional cell models from the kit's Liberty files
models() {
    local out=$1 script=$1/cells.ys library=$FLOW_HOME/platforms/asap7/lib/NLDM file
    shift
    : > "$script"
    for vt in LVT RVT SLVT; do
        for file in $library/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${vt}_TT_nldm_*.lib.gz \
                $library/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
            [ -s "$file" ] || fail "missing Liberty file $file"
            echo "read_liberty -ignore_miss_func $file" >> "$script"
        done
    done
    echo "write_verilog -noattr $out/cells.v" >> "$script"
    timeout 600 yosys -q -s "$script" > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; fail "yosys could not read the Liberty files"; }
    $helper models --models "$out/cells.v" --out "$out/clock_gates.v" "$@"
}

# Build the bench, run it and check every chain. Arguments: run folder, then
# the netlists, the top level's first.
simulate() {
    local out=$1 key status
    shift
    local sources=("$out/scan_shift_tb.sv" "$@" "$out/cells.v" "$out/clock_gates.v")
    rm -f "$out/observed.hex" "$out/run.log"

    # Compile the tile as its own block, so that its code is built once for all sixteen
    echo '`verilator_config' > "$out/shift.vlt"
    if [ $# -gt 1 ]; then
        echo 'hier_block -module "ymir_tile"' >> "$out/shift.vlt"
    fi
    key=$(cat "${sources[@]}" "$out/shift.vlt" "$0" | sha256sum | cut -c1-32)-$simulator
    if [ -x "$out/sim/simulate" ] && [ "$key" = "$(cat "$out/sim/key" 2>/dev/null)" ]; then
        echo "scan-shift: $out/sim is up to date"
    else
        echo "scan-shift: building the bench with $simulator"
        rm -rf "$out/sim"
        mkdir -p "$out/sim"
        local start=$SECONDS
        if [ $simulator = verilator ]; then
            timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                $([ $# -gt 1 ] && echo --hierarchical) --top-module scan_shift_tb \
                -j $threads --build-jobs $threads --output-split 20000 \
                --x-assign unique --x-initial unique -Mdir "$out/sim" -o simulate \
                "$out/shift.vlt" "${sources[@]}" > "$out/build.log" 2>&1 || status=$?
        elif [ $simulator = icarus ]; then
            timeout 3600 iverilog -g2012 -s scan_shift_tb -o "$out/sim/simulate" \
                "${sources[@]}" > "$out/build.log" 2>&1 || status=$?
        else
            fail "unknown simulator $simulator"
        fi
        [ "${status:-0}" = 0 ] && [ -x "$out/sim/simulate" ] || { tail -30 "$out/build.log"; fail "the bench did not build"; }
        echo "$key" > "$out/sim/key"
        echo "scan-shift: built in $(( SECONDS - start )) s"
    fi

    echo "scan-shift: shifting, at most $limit s"
    set +e
    (
        cd "$out"
        if [ $simulator = verilator ]; then
            timeout $limit sim/simulate +verilator+rand+reset+2 +verilator+seed+7
        else
            timeout $limit vvp -n sim/simulate
        fi
    ) 2>&1 | tee "$out/run.log" | grep --line-buffered "^scan-shift\|SHIFT DONE\|rror\|atal"
    status=${PIPESTATUS[0]}
    set -e
    [ "$status" = 0 ] || fail "the simulation stopped or timed out (status $status), see $out/run.log"
    grep -q "^SHIFT DONE" "$out/run.log" || fail "the simulation did not finish, see $out/run.log"
    $helper check --out "$out"
}

# Run the tile from a database or netlist
run_tile() {
    local out=$1 source=$2
    mkdir -p "$out"
    netlist "$source" "$out/ymir_tile.v"
    models "$out" "$out/ymir_tile.v"
    $helper prepare --netlist "$out/ymir_tile.v" --models "$out/cells.v" --clock-gates "$out/clock_gates.v" --out "$out"
    simulate "$out" "$out/ymir_tile.v"
}

case $level in
    tile)
        echo "scan-shift: tile from $tile_source"
        run_tile "$build/tile" "$tile_source"
        ;;

    top)
        echo "scan-shift: top from $top_source, tiles from $tile_source"
        out=$build/top
        mkdir -p "$out"
        netlist "$tile_source" "$out/ymir_tile.v"
        netlist "$top_source" "$out/ymir_led.v"
        models "$out" "$out/ymir_led.v" "$out/ymir_tile.v"
        $helper prepare --netlist "$out/ymir_led.v" --tile-netlist "$out/ymir_tile.v" \
            --models "$out/cells.v" --clock-gates "$out/clock_gates.v" --out "$out"
        simulate "$out" "$out/ymir_led.v" "$out/ymir_tile.v"
        ;;

    test)
        passed=0
        failed=0
        out=$build/test
        mkdir -p "$out"

        # Trace the good tile for the chain order
        echo "scan-shift-test: tracing the good tile from $tile_source"
        netlist "$tile_source" "$out/good.v"
        mkdir -p "$out/good"
        models "$out/good" "$out/good.v"
        $helper prepare --netlist "$out/good.v" --models "$out/good/cells.v" \
            --clock-gates "$out/good/clock_gates.v" --out "$out/good" > "$out/good/prepare.log"
        if grep "broken" "$out/good/prepare.log"; then
            fail "the good tile netlist has a broken chain"
        fi

        # Run each broken input, which must fail for its own reason. The cut
        # case feeds the middle flop of chain 0 from its own D net; since the
        # chains are ordered by clock leaf, that net comes from a flop earlier
        # on the same chain, so the chain still shifts and the check refuses
        # the input for its length sum instead: a listed miss (Verification,
        # "Scan shift"). The tie case cuts the chain whatever its order.
        for case in cut tie skip timeout missing; do
            echo "scan-shift-test: case $case"
            input=$out/$case.v
            folder=$out/$case
            time_limit=$limit
            case $case in
                cut)
                    $helper break --mode cut --chain 0 --netlist "$out/good.v" --good "$out/good" --out "$input"
                    want="chain 0: no length: FAIL, scan_out never repeats the pattern" ;;
                tie)
                    $helper break --mode tie --chain 0 --netlist "$out/good.v" --good "$out/good" --out "$input"
                    want="chain 0: no length: FAIL, scan_out never repeats the pattern" ;;
                skip)
                    $helper break --mode skip --chain 1 --netlist "$out/good.v" --good "$out/good" --out "$input"
                    want="chain lengths add up to .*: FAIL" ;;
                timeout)
                    # Rerun the skip bench, already built, with no time to finish
                    input=$out/skip.v
                    folder=$out/skip
                    time_limit=0.001
                    want="FAIL, the simulation stopped or timed out" ;;
                missing)
                    rm -f "$input"
                    want="FAIL, missing $input" ;;
            esac
            if SCAN_BUILD=$folder SCAN_TIMEOUT=$time_limit "$0" tile "$input" > "$out/$case.log" 2>&1; then
                cat "$out/$case.log"
                echo "scan-shift-test: $case: FAIL, the broken input passed"
                failed=$(( failed + 1 ))
            elif ! grep -q "^scan-shift: $want" "$out/$case.log"; then
                tail -20 "$out/$case.log"
                echo "scan-shift-test: $case: FAIL, refused for another reason than \"$want\""
                failed=$(( failed + 1 ))
            else
                grep "^scan-shift: .*FAIL" "$out/$case.log"
                echo "scan-shift-test: $case: refused as it must be"
                passed=$(( passed + 1 ))
            fi
        done
        echo "scan-shift-test: $passed passed, $failed failed"
        [ $failed = 0 ]
        ;;
esac
