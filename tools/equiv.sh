#!/bin/sh
# usage: tools/equiv.sh TOP NETLIST STAGES WORK SOURCES...

set -eu
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs $(realpath "$lib")"
done

# reference from the RTL, without the scan outputs
options=""
for lib in $libs; do
  options="$options --lib $lib"
done
for port in $EQUIV_REMOVED; do
  options="$options --remove-port $port"
done
"${GATESYN:-gatesyn}" ref --top "$top" $options --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# a copy of the netlist without the same outputs
python3 - "$netlist" "$work/in/net.v" $EQUIV_REMOVED <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
start = text.index("module ")
opening = text.index("(", start) + 1
end = text.index(");", start)
names = [name.strip() for name in text[opening:end].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"{source} has no port {port}")
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source} does not declare output {port}")
open(target, "w").write(text[:opening] + ",\n    ".join(names) + text[end:])
EOF
cp -R "$stages" "$work/in/stages"

# job
quoted() {
  list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "$list"
}
held=""
for port in $EQUIV_HELD; do
  held="$held${held:+, }$port: 0"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libs)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
control_rule: off
constants: {$held}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# only exit 0 is a proof: 1 is a difference, and 2 to 5 give no answer
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log || tail -20 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL, exit $status (see $work/run.log)"
  exit 1
fi
echo "equivalence: $netlist equals the RTL"
