#!/usr/bin/env bash
set -euo pipefail

folder=$EQ_FOLDER
inputs=$folder/in
rm -rf "$inputs" "$folder/verdict"
mkdir -p "$inputs"

# the flow's netlist when it is current, else one written from the database
layout=$EQ_LAYOUT
case $layout in
  *.odb)
    flow_netlist=${layout%.odb}.v
    if [[ -f $flow_netlist && ! $flow_netlist -ot $layout ]]; then
      cp "$flow_netlist" "$folder/layout.v"
    else
      env LAYOUT_DB="$layout" LAYOUT_NETLIST="$folder/layout.v" \
        $EQ_LAYOUT_SHELL "$(dirname "$0")/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1 \
        || { tail -20 "$folder/write_netlist.log"; exit 1; }
    fi
    ;;
  *) cp "$layout" "$folder/layout.v" ;;
esac

# The scan outputs differ by design (tied low in the RTL, chains in the layout), so they leave both sides.
# In the netlist each becomes a plain wire, which keeps its drivers.
cp "$folder/layout.v" "$inputs/net.v"
for port in $EQ_SCAN_OUTPUTS; do
  perl -0777 -i -pe '
    BEGIN { $port = shift }
    s{^(module\s+\S+\s*\()(.*?)\);}{
      my ($head, $list) = ($1, $2);
      my @names = grep { $_ ne $port } map { s/^\s+|\s+$//gr } split /,/, $list;
      $head . join(",\n    ", @names) . ");"
    }mse;
    s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\Q$port\E\s*;}{$1wire$2$port;}m
      or die "no output $port in the netlist\n";
  ' "$port" "$inputs/net.v"
done

# reference
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
boxes=()
for box in $EQ_BLACK_BOXES; do boxes+=(--blackbox "$box"); done
removed=()
for port in $EQ_SCAN_OUTPUTS; do removed+=(--remove-port "$port"); done
$EQ_GATESYN ref --top "$EQ_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" --threads "$EQ_THREADS" \
  -o "$inputs/ref.v" --findings "$folder/findings.txt" $EQ_SOURCES > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }

# synthesis stages guide the search
cp -r "$EQ_STAGES" "$inputs/stages"

# The stages name the black boxes without defining them, and the checker skips a stage it cannot read,
# so each stage gets the boxes' ports from the reference.
if [[ -n $EQ_BLACK_BOXES ]]; then
  for stage in "$inputs"/stages/*.v; do cat "$inputs/ref.v.boxes" >> "$stage"; done
fi

# job
quoted() { local sep=""; for word in "$@"; do printf "%s'%s'" "$sep" "$word"; sep=", "; done; }
constants=""
for name in $EQ_SCAN_ENABLES; do constants+="${constants:+, }$name: 0"; done
clocks=($EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(quoted $EQ_LIBS)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  # The pulse guard covers a single clock only. Crossings between clocks are left to sign-off.
  if (( ${#clocks[@]} > 1 )); then echo "control_rule: off"; fi
  if [[ -n $constants ]]; then echo "constants: {$constants}"; fi
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_BUDGET"
} > "$folder/job.yaml"

# The checker refuses paths through symbolic links, so it runs in the resolved folder.
cd -P "$folder"
status=0
/usr/bin/time -f "%e" -o time.txt $EQ_EQCHECK --config job.yaml > run.log 2>&1 || status=$?
case $status in
  0) verdict=equal ;;
  1) verdict=different ;;
  2) verdict=undecided ;;
  *) verdict=failed ;;
esac
echo "$verdict" > verdict
grep -h "Verdict:" run.log | sed 's/^.*\] //' || tail -5 run.log
echo "$EQ_TOP: $verdict in $(tail -1 time.txt) s"
exit $status
