#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh : eqcheck of a layout's netlist against the RTL
# ------------------------------------------------------------------------------
# Scan is compared in functional mode (scan_en held at 0), and the scan
# outputs, which the RTL ties low, are taken off both designs. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the real
# work folder with its inputs one folder below.
set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

libs=()
for vt in RVT LVT; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256; do
    libs+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# Reference
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
parameter_args=()
for assignment in ${PARAMETERS:-}; do
    parameter_args+=(-G "$assignment")
done
# shellcheck disable=SC2086
$SYNTH_EXE ref --top "$TOP" "${lib_args[@]}" "${parameter_args[@]}" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v $RTL > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# A read past the end of an array is an x of the RTL, and the check cannot
# prove such a read unreachable, so it ends undecided. The RTL must give the
# array 2^n entries or keep the index inside it.
if grep -q 'SV-276' ref.log; then
    echo "equiv: the RTL reads past the end of an array, which leaves the check undecided:"
    grep 'SV-276' ref.log | sed 's/^/  /'
fi

# Hints: the stages and clock gates of the synthesis run
cp -r "$STAGES" in/hints

# Layout netlist without taps and scan outputs
cat > in/netlist.tcl <<TCL
read_db $ODB
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} in/net.v
TCL
$PNR_EXE -exit in/netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'reg_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/hints']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > job.yaml

status=0
$EQUIV_EXE --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit $status
