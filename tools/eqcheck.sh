#!/bin/sh
# tools/eqcheck.sh TOP SYNTH_DIR WORK_DIR [NETLIST]: eqcheck of NETLIST (the synthesized one by default) against the RTL
set -eu

top=$1
synth_dir=$(realpath "$2")
work_dir=$(realpath -m "$3")
netlist=$(realpath "${4:-$synth_dir/$top.v}")
root=$(realpath "$(dirname "$0")/..")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib_files="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    lib_files="$lib_files $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
done

# inputs
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cp "$synth_dir/$top.ref.v" "$synth_dir/$top.ref.v.boxes" "$work_dir/in/"
cp -r "$synth_dir/stages" "$work_dir/in/stages"
cp "$netlist" "$work_dir/in/net.v"

# A netlist with stitched chains has scan ports that drive nothing in the
# RTL: scan_en is held at 0 and scan_out leaves both designs.
scan=no
if grep -q 'sg13g2_sdf' "$work_dir/in/net.v"; then
    scan=yes
    gatesyn ref --top "$top" $(printf -- '--lib %s ' $lib_files) --remove-port scan_out \
        -o "$work_dir/in/$top.ref.v" "$root/rtl/smc_pkg.sv" \
        $(ls "$root"/rtl/*.sv | grep -v '/smc_pkg.sv$') 2>"$work_dir/reference.log"
    python3 "$root/tools/eqcheck_remove_port.py" "$work_dir/in/net.v" "$top" scan_out
fi

# job
{
    echo "input_paths:"
    echo "  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']"
    echo "  - ['in/net.v', 'in/$top.ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $lib_files | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    if [ "$scan" = yes ]; then
        echo "constants: {scan_en: 0}"
        # The stitch's lockup latches are clocked cells with no partner in
        # the RTL, which the control rule refuses; they sit on the scan path
        # alone, which scan_en at 0 shuts.
        echo "control_rule: off"
    fi
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work_dir/job.yaml"

# Only exit 0 is a proof; 2 means no answer and fails like a difference.
cd "$work_dir"
eqcheck --config job.yaml
