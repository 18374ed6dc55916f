#!/usr/bin/env bash
# Trial synthesis of the ingress units on ASAP7 LVT at the slow corner: cell counts, latch check and unit timing
set -eu
cd "$(dirname "$0")/../../.."

out=${BUILD_DIR:-build/unit/ingress}/synth
depth=${STAGE_DEPTH:-2}
mkdir -p "$out/lib"
export TMPDIR=/tmp

# The kit's Liberty files are read from a private copy, uncompressed for abc.
libs=""
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
    gunzip -c "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$out/lib/$name.lib"
    libs="$libs $out/lib/$name.lib"
done
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/lib/SEQ_LVT_SS.lib"
cp "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" "$out/lib/fakeram_256x128.lib"
libs="$libs $out/lib/SEQ_LVT_SS.lib"

sources="rtl/cra_pkg.sv rtl/cra_clock_gate.sv rtl/cra_sram_256x128.sv rtl/cra_ingress_port.sv"
sources="$sources rtl/cra_write_arbiter.sv rtl/cra_chunk_buffer.sv tests/unit/ingress/ingress_slice.sv"

synthesize() {
    local top=$1
    local parameters=$2
    local script=$out/$top.ys
    {
        for lib in $libs; do
            echo "read_liberty -lib $lib"
        done
        echo "read_liberty -lib $out/lib/fakeram_256x128.lib"
        echo "read_slang $parameters --top $top $sources"
        echo "hierarchy -top $top"
        echo "synth -top $top -flatten"
        echo "select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCHSR_*"
        echo "dfflibmap -liberty $out/lib/SEQ_LVT_SS.lib -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"
        echo -n "abc -D 1000"
        for lib in $libs; do
            echo -n " -liberty $lib"
        done
        echo " -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
        echo "opt_clean"
        echo "select -assert-none t:DHL* t:DLL*"
        echo -n "tee -o $out/$top.stat stat"
        for lib in $libs; do
            echo -n " -liberty $lib"
        done
        echo ""
        echo "write_verilog -noattr $out/$top.v"
    } > "$script"
    yosys -q -l "$out/$top.log" -s "$script"
    echo "== $top"
    cat "$out/$top.stat"
}

synthesize cra_ingress_port "-G STAGE_DEPTH=$depth"
synthesize cra_write_arbiter ""
synthesize cra_chunk_buffer ""
synthesize ingress_slice "-G STAGE_DEPTH=$depth"

# unit timing of the whole ingress side at the slow corner
{
    for lib in $libs; do
        echo "read_liberty $lib"
    done
    echo "read_liberty $out/lib/fakeram_256x128.lib"
    echo "read_verilog $out/ingress_slice.v"
    echo "link_design ingress_slice"
    echo "set_cmd_units -time ns"
    echo "read_sdc tests/unit/ingress/slice.sdc"
    echo "report_checks -path_delay max -group_path_count 1 -fields {fanout net} -digits 3"
    echo "report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_core] -digits 3"
    echo "report_checks -path_delay max -from [get_clocks clk_div4] -to [get_clocks clk_core] -digits 3"
    echo "report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_div4] -digits 3"
    echo "report_checks -path_delay min -digits 3"
    echo "report_wns"
    echo "report_tns"
    echo "exit"
} > "$out/slice_sta.tcl"
sta -no_splash "$out/slice_sta.tcl" > "$out/slice_sta.log" 2>&1
grep -E "slack|wns|tns" "$out/slice_sta.log"
