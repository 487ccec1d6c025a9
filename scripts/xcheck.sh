#!/usr/bin/env bash
# four-state reset check in Icarus; with --self-test, a copy whose client valid flop loses its
# reset must fail
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

run() {
    local log=$1
    shift
    iverilog -g2012 -o "$out/sim.vvp" -s ubd_xcheck_tb "$@" tests/xcheck/ubd_xcheck_tb.sv > "$out/compile.log" 2>&1 \
        || { cat "$out/compile.log"; echo "XCHECK FAIL: does not compile"; return 1; }
    vvp -n "$out/sim.vvp" > "$log" 2>&1 || true
    grep "^XCHECK" "$log" || tail -3 "$log"
    grep -q "^XCHECK PASS" "$log"
}

if [[ "${1:-}" == "--self-test" ]]; then
    rm -rf "$out/broken"
    mkdir -p "$out/broken"
    broken=()
    for file in $files; do
        copy="$out/broken/$(basename "$file")"
        cp "$file" "$copy"
        broken+=("$copy")
    done
    python3 scripts/xcheck_break.py "$out/broken/ubd_output.sv"
    if run "$out/broken.log" "${broken[@]}"; then
        echo "xcheck self-test: the broken copy passed"
        exit 1
    fi
    echo "xcheck self-test: the broken copy failed as it should"
    exit 0
fi

run "$out/xcheck.log" $files
