#!/usr/bin/env bash
# Trial synthesis of the core control on ASAP7 LVT at the slow corner: lint, latch check, cell count and unit timing
set -eu
cd "$(dirname "$0")/../../.."

out=${BUILD_DIR:-build/unit_core}/synth
mkdir -p "$out/lib"
export TMPDIR=/tmp

sources="rtl/cra_pkg.sv rtl/cra_sram_64x28.sv rtl/cra_command_table.sv rtl/cra_slot_manager.sv"
sources="$sources rtl/cra_reorder_tracker.sv rtl/cra_packer.sv rtl/cra_core.sv"

# Lint with every warning; only the spare bits of the context word may stay unused.
verilator --lint-only -Wall -Wno-UNUSEDPARAM $sources macros/fakeram7_64x28.sv --top-module cra_core \
    > "$out/lint.log" 2>&1 || true
grep "^%" "$out/lint.log" | grep -v "macro_read'\[27:24\]" | grep -v "^%Error: Exiting" && exit 1
echo "lint: clean apart from the spare context bits"

# The kit's Liberty files are read from a private copy, uncompressed for abc.
libs=""
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
    gunzip -c "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$out/lib/$name.lib"
    libs="$libs $out/lib/$name.lib"
done
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/lib/SEQ_LVT_SS.lib"
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" "$out/lib/fakeram7_64x28.lib"
libs="$libs $out/lib/SEQ_LVT_SS.lib"

# abc buffers and sizes for the flow's driver and load
printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$out/abc.constr"

{
    for lib in $libs; do
        echo "read_liberty -lib $lib"
    done
    echo "read_liberty -lib $out/lib/fakeram7_64x28.lib"
    echo "read_slang --top cra_core $sources"
    echo "hierarchy -top cra_core"
    echo "synth -top cra_core -flatten"
    echo "select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCHSR_*"
    echo "tee -o $out/generic.stat stat"
    echo "dfflibmap -liberty $out/lib/SEQ_LVT_SS.lib -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"
    echo -n "abc -D 1000 -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr"
    for lib in $libs; do
        echo -n " -liberty $lib"
    done
    echo " -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
    echo "opt_clean"
    echo "select -assert-none t:DHL* t:DLL*"
    echo -n "tee -o $out/cra_core.stat stat"
    for lib in $libs; do
        echo -n " -liberty $lib"
    done
    echo ""
    echo "write_verilog -noattr $out/cra_core.v"
} > "$out/cra_core.ys"
yosys -q -l "$out/cra_core.log" -s "$out/cra_core.ys"
grep -E "^ +[0-9]+ +cells" "$out/generic.stat" | sed "s/^ */generic: /"
grep -E "cells|Chip area" "$out/cra_core.stat" | sed "s/^ */asap7: /"

# Unit timing with ideal clocks and no wires
{
    for lib in $libs; do
        echo "read_liberty $lib"
    done
    echo "read_liberty $out/lib/fakeram7_64x28.lib"
    echo "read_verilog $out/cra_core.v"
    echo "link_design cra_core"
    echo "set_cmd_units -time ns -capacitance fF"
    echo "read_sdc tests/unit/core/core.sdc"
    echo "set_timing_derate -late 1.05"
    echo "set_timing_derate -late 1.10 [get_cells -hierarchical -filter \"ref_name == fakeram7_64x28\"]"
    echo "report_checks -path_delay max -group_path_count 12 -format end"
    echo "report_checks -path_delay max -group_path_count 3 -fields {fanout net} -digits 3"
    echo "report_checks -path_delay min -digits 3"
    echo "report_wns"
    echo "report_tns"
    echo "exit"
} > "$out/sta.tcl"
sta -no_splash "$out/sta.tcl" > "$out/sta.log" 2>&1
grep -E "^(wns|tns)" "$out/sta.log"
