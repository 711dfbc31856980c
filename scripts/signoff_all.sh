#!/usr/bin/env bash
# ==========================================================================
# scripts/signoff_all.sh
# Full build and sign-off of both levels
# ==========================================================================
set -uo pipefail

failed=0

# SIGNOFF_FLAGS passes extra options to both sign-off runs, such as --release
# for the release bars
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"

run_step() {
    local name=$1
    shift
    echo "=== $name"
    if ! "$@"; then
        echo "*** $name failed"
        failed=$((failed + 1))
    fi
}

# Background steps: each writes build/<name>.out, which is printed and
# counted at the end, in the order the steps started
background_pids=()
background_names=()
start_background() {
    local name=$1
    shift
    mkdir -p build
    "$@" > build/$name.out 2>&1 &
    background_pids+=($!)
    background_names+=($name)
}

# A release runs the kit's extra DRC rules on both final GDS files, which the
# release bars leave out at this size. Each level's run starts once its GDS is
# built, since the top's takes about an hour.
release=0
if [[ " ${flags[*]} " == *" --release "* ]]; then
    release=1
fi
start_drc_extra() {
    if [[ $release -eq 1 ]]; then
        start_background drc_extra_$1 make -k -j1 drc-extra-$1
    fi
}

# The strict antenna check on each final GDS (make check-antenna), which
# sign-off does not make, starts once the level's GDS is built; the top's
# takes over half an hour
start_antenna() {
    start_background antenna_$1 make -j1 check-antenna LEVEL=$1
}

# Partition
run_step build-part make -j1 route-part gds-part views-part handoff-part
start_drc_extra part
start_antenna xpi_part
run_step signoff-part signoff run signoff/xpi_part.toml --out build/signoff/xpi_part -j 8 "${flags[@]}"

# Top, on the partition's routed views
run_step build-top make -j1 route-top gds-top handoff-top
start_drc_extra top
start_antenna xpi_top
run_step signoff-top signoff run signoff/xpi_top.toml --out build/signoff/xpi_top -j 8 "${flags[@]}"

# Own checks on the final netlists and sign-off's parasitics and currents
SPEF_SLOW=parasitics/slow_1p08V_125C.spef
SPEF_FAST=parasitics/fast_1p32V_m40C.spef
run_step own-checks make -k -j1 own-checks \
    PART_NETLIST=build/xpi_part/final.v TOP_NETLIST=build/xpi_top/final.v \
    PART_SPEF_slow=build/signoff/xpi_part/$SPEF_SLOW PART_SPEF_fast=build/signoff/xpi_part/$SPEF_FAST \
    TOP_SPEF_slow=build/signoff/xpi_top/$SPEF_SLOW TOP_SPEF_fast=build/signoff/xpi_top/$SPEF_FAST \
    'GEOMETRY_DB=build/$(LEVEL)/final.odb'

# The Liberty files that each sign-off step read, with their revisions
for level in xpi_part xpi_top; do
    run_step libraries-$level bash -c "mkdir -p build/own; python3 scripts/signoff_libraries.py build/signoff/$level > build/own/libraries_$level.txt; status=\$?; tail -n 1 build/own/libraries_$level.txt; exit \$status"
done

run_step spares-selftest-part make -j1 check-spares-selftest LEVEL=xpi_part
run_step spares-selftest-top make -j1 check-spares-selftest LEVEL=xpi_top
run_step scan-chains-selftest make -j1 check-scan-chains-selftest

run_step handoff make -j1 handoff


run_step xprop-netlists make -j1 check-xprop-netlist \
    XPROP_NETLISTS="build/xpi_top/final.v build/xpi_part/final.v"

# The background steps, in the order they started
for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    echo "=== $name"
    status=0
    wait "${background_pids[$index]}" || status=$?
    cat build/$name.out
    if [[ $status -ne 0 ]]; then
        echo "*** $name failed"
        failed=$((failed + 1))
    fi
done

echo "$failed steps failed"
test "$failed" -eq 0
