#!/usr/bin/env bash
# Flat timing of every mode and corner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
summary=${FLAT_SUMMARY:?set FLAT_SUMMARY to the file that takes the summary table}
top=${FLAT_TOP:-ymir_led}
block=${FLAT_BLOCK:-ymir_tile}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-5400}
out=${FLAT_OUT_ROOT:-$root/build/flat/$top}

# Run one session a mode and corner, each on one thread
run_session() {
    local mode=$1 corner=$2
    local folder=$out/$mode/$corner
    rm -rf "$folder"
    mkdir -p "$folder"
    set +e
    FLAT_TOP=$top FLAT_BLOCK=$block FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder \
        timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
        > "$folder/session.log" 2>&1
    echo $? > "$folder/status"
    set -e
}

mkdir -p "$out"
sessions=()
for mode in $modes; do
    for corner in $corners; do
        sessions+=("$mode/$corner")
    done
done

# Start the sessions, at most FLAT_JOBS at a time
running=0
for session in "${sessions[@]}"; do
    if (( running >= jobs )); then
        wait -n || true
        running=$((running - 1))
    fi
    echo "flat: starting $session"
    run_session "${session%/*}" "${session#*/}" &
    running=$((running + 1))
done
wait

# Check every session
failed=0
for session in "${sessions[@]}"; do
    folder=$out/$session
    status=$(cat "$folder/status" 2>/dev/null || echo missing)
    if [[ $status != 0 ]]; then
        echo "flat: $session FAILED with status $status, see $folder/session.log"
        grep -h '^flat: FAILED' "$folder/session.log" || tail -n 5 "$folder/session.log" || true
        failed=1
    elif [[ ! -s $folder/figures.tsv ]]; then
        echo "flat: $session wrote no figures"
        failed=1
    else
        grep -h '^flat: setup WNS' "$folder/session.log" | sed "s|^flat:|flat: $session|"
    fi
done
if (( failed )); then
    echo "flat: no summary written"
    exit 1
fi

# Write the summary table
python3 - "$summary" "$out" "$top" "$block" "${sessions[@]}" <<'EOF'
import pathlib
import sys

summary, out, top, block, *sessions = sys.argv[1:]
rows = []
for session in sessions:
    figures = {}
    for line in (pathlib.Path(out) / session / "figures.tsv").read_text().splitlines():
        key, _, value = line.partition("\t")
        figures[key] = value
    rows.append((session.split("/"), figures))

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule, ""])

whole = []
split = []
for (mode, corner), figures in rows:
    whole.append([mode, corner,
                  figures["setup_wns_ps"], figures["setup_tns_ps"], figures["setup_failing"],
                  figures["hold_wns_ps"], figures["hold_tns_ps"], figures["hold_failing"], figures["status"]])
    for word in ("setup", "hold"):
        line = [mode, corner, word]
        for kind in ("top", "tile", "across"):
            wns = figures[f"{word}_{kind}_wns_ps"] or "-"
            line += [wns, f'{figures[f"{word}_{kind}_failing"]} of {figures[f"{word}_{kind}_endpoints"]}']
        split.append(line)

first = rows[0][1]
if int(first["blocks"]):
    design = f"{top} with its {first['blocks']} instances of {block} read as gates, {first['cells']} cells"
    inputs = [first["top_netlist"], first["block_netlist"]]
else:
    design = f"{top} alone, {first['cells']} cells"
    inputs = [first["top_netlist"]]
for _, figures in rows:
    inputs += [figures["top_spef"]] + ([figures["block_spef"]] if "block_spef" in figures else [])
inputs = list(dict.fromkeys(inputs))
text = [
    f"Flat timing of {design}.",
    "Times are in ps. Each endpoint counts with its worst path in each clock group,",
    "by where that path starts and ends: in the top, inside one tile, or across a tile boundary.",
    "",
    "Inputs:",
    "",
    *[f"- ``{path}``" for path in inputs],
    "",
    table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold THS", "failing", "status"], whole),
    table(["mode", "corner", "check", "top WNS", "top failing", "tile WNS", "tile failing",
           "across WNS", "across failing"], split),
]
pathlib.Path(summary).write_text("\n".join(text))
EOF
echo "flat: summary written to $summary"
