#!/usr/bin/env bash
set -euo pipefail

folder=$MUTANT_FOLDER
top=$MUTANT_TOP
rm -rf "$folder"
mkdir -p "$folder/rtl" "$folder/in"

# mutated copy of the unit's sources
# The edit is a Perl substitution with /g and must change exactly one place, so that a moved line fails
# here and not as a proof of a mutant that was never applied.
golden=($MUTANT_SOURCES)
sources=()
for source in $MUTANT_SOURCES; do
  copy=$folder/rtl/$(basename "$source")
  cp "$source" "$copy"
  sources+=("$copy")
done
target=$folder/rtl/$(basename "$MUTANT_FILE")
[[ -f $target ]] || { echo "$MUTANT_FILE is not among the unit's sources" >&2; exit 1; }
count=$(perl -0777 -i -ne 'BEGIN { $edit = $ENV{MUTANT_EDIT} }
  $count = eval $edit; die $@ if $@; print; END { print STDERR ($count || 0), "\n" }' "$target" 2>&1 >/dev/null) \
  || { echo "edit failed: $count" >&2; exit 1; }
if [[ $count != 1 ]]; then
  echo "the edit matches $count places in $MUTANT_FILE, expected exactly one" >&2
  exit 1
fi
diff -u "$MUTANT_FILE" "$target" > "$folder/mutation.diff" || true
cat "$folder/mutation.diff"

# A mutant that shows at its unit's outputs but not past the unit's load is proved on a wrapper of the
# two, named by MUTANT_SCOPE ("DRIVER LOAD [OUT=IN..]"). Each output of the driver drives the load's input
# of its name or of the name given, inputs of one name are shared, and the rest become ports.
if [[ -n ${MUTANT_SCOPE:-} ]]; then
  read -r driver load renames <<< "$MUTANT_SCOPE"
  $MUTANT_GATESYN ports --top "$driver" --top "$load" -o "$folder/ports.json" $MUTANT_SOURCES \
    > "$folder/ports.log" 2>&1 || { tail -20 "$folder/ports.log"; exit 1; }
  python3 - "$folder/ports.json" "$top" "$driver" "$load" $renames > "$folder/rtl/$top.sv" <<'EOF'
import json, sys

modules = json.load(open(sys.argv[1]))["modules"]
top, driver, load = sys.argv[2:5]
renames = dict(pair.split("=") for pair in sys.argv[5:])
driver_ports = modules[driver]["ports"]
load_ports = modules[load]["ports"]

def width(port):
    bits = len(port["bits"])
    return f"[{bits - 1}:0] " if bits > 1 else ""

ports, wires, driver_pins, load_pins = [], [], [], []
for name, port in driver_ports.items():
    if port["direction"] == "input":
        ports.append(f"input  logic {width(port)}{name}")
        driver_pins.append(f".{name}({name})")
    else:
        net = renames.get(name, name)
        if net not in load_ports or load_ports[net]["direction"] != "input":
            sys.exit(f"output {name} of {driver} drives no input of {load}")
        wires.append(f"  logic {width(port)}link_{net};")
        driver_pins.append(f".{name}(link_{net})")
linked = {renames.get(name, name) for name, port in driver_ports.items() if port["direction"] == "output"}
for name, port in load_ports.items():
    if name in linked:
        load_pins.append(f".{name}(link_{name})")
        continue
    if name not in driver_ports:
        ports.append(f"{port['direction']:<6} logic {width(port)}{name}")
    load_pins.append(f".{name}({name})")

print(f"module {top} (")
print(",\n".join(f"  {port}" for port in ports))
print(");\n")
print("\n".join(wires) + "\n")
print(f"  {driver} u_driver (\n    " + ",\n    ".join(driver_pins) + "\n  );\n")
print(f"  {load} u_load (\n    " + ",\n    ".join(load_pins) + "\n  );\n")
print("endmodule")
EOF
  sources+=("$folder/rtl/$top.sv")
  golden+=("$folder/rtl/$top.sv")
fi

# constraints for synthesis, one ideal clock each
period=${MUTANT_PERIOD_NS:-1.0}
: > "$folder/clocks.sdc"
for clock in $MUTANT_CLOCKS; do
  echo "create_clock -name $clock -period $period [get_ports $clock]" >> "$folder/clocks.sdc"
done

# candidate: the mutated copy through synthesis
synth=$folder/synth
mkdir -p "$synth"
env SYNTH_TOP="$top" SYNTH_OUT="$synth" SYNTH_FILES="${sources[*]}" SYNTH_SDC="$folder/clocks.sdc" \
    SYNTH_SDC_DIRS= SYNTH_LIBS="$MUTANT_LIBS" SYNTH_LEFS="${MUTANT_LEFS:-}" SYNTH_DONT_USE="${MUTANT_DONT_USE:-}" \
    SYNTH_BLACKBOXES="${MUTANT_BLACK_BOXES:-}" SYNTH_THREADS="$MUTANT_THREADS" \
  $MUTANT_GATESYN "$(dirname "$0")/mutant_proof.tcl" > "$synth/synth.log" 2>&1 \
  || { tail -20 "$synth/synth.log"; exit 1; }
cp "$synth/$top.v" "$folder/in/net.v"
cp -r "$synth/stages" "$folder/in/stages"

# golden: the original sources as a reference
libs=()
for lib in $MUTANT_LIBS; do libs+=(--lib "$lib"); done
boxes=()
for box in ${MUTANT_BLACK_BOXES:-}; do boxes+=(--blackbox "$box"); done
$MUTANT_GATESYN ref --top "$top" "${libs[@]}" "${boxes[@]}" --ignore-assertions --threads "$MUTANT_THREADS" \
  -o "$folder/in/ref.v" --findings "$folder/findings.txt" "${golden[@]}" > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
if [[ -n ${MUTANT_BLACK_BOXES:-} ]]; then
  for stage in "$folder"/in/stages/*.v; do cat "$folder/in/ref.v.boxes" >> "$stage"; done
fi

# job
quoted() { local sep=""; for word in "$@"; do printf "%s'%s'" "$sep" "$word"; sep=", "; done; }
clocks=($MUTANT_CLOCKS)
inputs=("'in/ref.v'")
netlist=("'in/net.v'")
if [[ -f $folder/in/ref.v.boxes ]]; then
  inputs+=("'in/ref.v.boxes'")
  netlist+=("'in/ref.v.boxes'")
fi
constants=""
for pair in ${MUTANT_CONSTANTS:-}; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
{
  echo "input_paths:"
  echo "  - [$(IFS=,; echo "${inputs[*]}")]"
  echo "  - [$(IFS=,; echo "${netlist[*]}")]"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted $MUTANT_LIBS)]"
  echo "mode: strict"
  echo "registers: free"
  echo "golden_x: ${MUTANT_GOLDEN_X:-free}"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  if (( ${#clocks[@]} > 1 )); then echo "control_rule: off"; fi
  if [[ -n $constants ]]; then echo "constants: {$constants}"; fi
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
  echo "threads: $MUTANT_THREADS"
  echo "budget_wall_s: $MUTANT_BUDGET"
} > "$folder/job.yaml"

# The checker refuses paths through symbolic links, so it runs in the resolved folder.
cd -P "$folder"
status=0
/usr/bin/time -f "%e" -o time.txt $MUTANT_EQCHECK --config job.yaml > run.log 2>&1 || status=$?
case $status in
  0) verdict=equal ;;
  1) verdict=different ;;
  2) verdict=undecided ;;
  *) verdict=failed ;;
esac
echo "$verdict" > verdict
grep -h "Verdict:" run.log | sed 's/^.*\] //' || tail -5 run.log
echo "$top with $(basename "$folder"): $verdict in $(tail -1 time.txt) s"
exit $status
