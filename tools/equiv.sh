#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -eu

netlist=$1
stages=$2
work=$3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Use a real folder, since the checker refuses paths through links
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Collect the libraries
libs=""
for vt in LVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
done
libs="$libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
libs="$libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib"
box=""
sources=$RTL_FILES
if [ -f views/thermal_sensor_ss.lib ]; then
    libs="$libs $(pwd)/views/thermal_sensor_ss.lib"
else
    box="--blackbox thermal_sensor"
    sources="$sources views/thermal_sensor.v"
fi
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

# Write the reference without the scan outputs
echo "equiv: reference from the RTL, CONTEXTS $CONTEXTS"
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN" -G "CONTEXTS=$CONTEXTS" $lib_flags $box \
    --remove-port "$SCAN_OUT" --findings "$work/in/findings.txt" \
    --threads "$THREADS" -o "$work/in/ref.v" $sources

# Copy the netlist without the scan outputs
echo "equiv: netlist $netlist without $SCAN_OUT"
python3 tools/drop_port.py "$DESIGN" "$SCAN_OUT" "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Write the job
dont_care=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    dont_care=dont_care
fi
echo "equiv: golden_x $dont_care, from the reference's findings"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $dont_care
coarse_cells: true
clock: ['clk', 'sensor_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove it
echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: PASS, the netlist equals the RTL" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    2) echo "equiv: FAIL, no answer within the budget (see $work/eqcheck.log)" ;;
    *) echo "equiv: FAIL, the checker stopped with code $status (see $work/eqcheck.log)" ;;
esac
exit $status
