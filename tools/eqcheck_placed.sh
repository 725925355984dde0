#!/bin/sh
# Equivalence of a placed database with the RTL, scan outputs left out
# tools/eqcheck_placed.sh [--fault | --eco-fault | --eco2-fault] [--registers LIST] DATABASE SYNTH_DIR WORK_DIR RTL_FILES...
set -e
case="placed"
if [ "$1" = "--fault" ]; then
  case="fault"
  shift
elif [ "$1" = "--eco-fault" ]; then
  case="eco_fault"
  shift
elif [ "$1" = "--eco2-fault" ]; then
  case="eco2_fault"
  shift
fi
register_list=""
if [ "$1" = "--registers" ]; then
  register_list=$(realpath "$2")
  shift 2
fi
database=$(realpath "$1")
stages=$(realpath "$2/stages")
synthesized=$(realpath "$2/organza_psl.v")
mkdir -p "$3"
work="$(realpath "$3")/$case"
shift 3
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# Netlist of the database
SCAN_DB="$database" SCAN_NETLIST="$work/in/placed.v" \
  laypnr -threads 4 -exit "$root/scripts/scan_shift/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; exit 5; }

# Scan outputs off the netlist
# The RTL ties scan_out to 0 and the layout drives it from the chains, so it
# is compared on neither side. It stays a wire, since its port buffers still
# name its bits.
awk 'NR == 1 { header = 1 }
  header && /^ *scan_out,$/ { next }
  header && /\);$/ { header = 0 }
  /^ output (\[[0-9]+:0\] )?scan_out;$/ { sub(/output/, "wire") }
  { print }' "$work/in/placed.v" > "$work/in/net.v"
grep -q "^ wire \[15:0\] scan_out;$" "$work/in/net.v" || { echo "scan_out was not found in $database"; exit 5; }

# Fault for the case that must fail: the inverter between tx_data[0]'s
# register and its port buffer becomes a buffer. A gate changed deep in the
# logic can leave registers without a partner, and the search then ends after
# minutes without an answer (exit 2). At the port the difference shows a few
# ticks after the reset, so the case ends with a counterexample (exit 1).
if [ "$case" = "fault" ]; then
  python3 - "$work/in/net.v" <<'EOF' || exit 5
import re, sys
path = sys.argv[1]
text = open(path).read()
port_buffer = re.search(r"^ BUF\w+ \S+ \(\.A\((\S+)\),\s+\.Y\(tx_data\[0\]\)\);$", text, re.M)
inverter = port_buffer and re.search(r"^ INVx\d+_ASAP7_75t_(\w+) (\S+) \(\.A\(\S+\),\s+\.Y\(%s\)\);$"
                                     % re.escape(port_buffer.group(1)), text, re.M)
if not inverter:
    sys.exit("no inverter before the port buffer of tx_data[0]")
vt, name = inverter.groups()
text = text[:inverter.start()] + " BUFx2_ASAP7_75t_%s %s" % (vt, name) + text[inverter.end(2):]
open(path, "w").write(text)
print("Fault: %s, the inverter before the port buffer of tx_data[0], is a buffer" % name)
EOF
fi

# Fault for revision 2: the gate of the ECO that sets ID bit 9 becomes an
# AND, so the ID reads its revision 1 version again and other reads lose bit 9.
if [ "$case" = "eco_fault" ]; then
  python3 - "$work/in/net.v" <<'EOF' || exit 5
import re, sys
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"^ OR2x2_ASAP7_75t_(\w+) eco1_hrdata9_gate ", text, re.M)
if not gate:
    sys.exit("no gate eco1_hrdata9_gate in the netlist")
text = text[:gate.start()] + " AND2x2_ASAP7_75t_%s eco1_hrdata9_gate " % gate.group(1) + text[gate.end():]
open(path, "w").write(text)
print("Fault: eco1_hrdata9_gate, the gate of ID bit 9, is an AND")
EOF
fi

# Fault for revision 3: the spare NAND that drives hreadyout becomes a NOR,
# so hreadyout is low whenever hresetn is high and no transfer is held.
if [ "$case" = "eco2_fault" ]; then
  python3 - "$work/in/net.v" <<'EOF' || exit 5
import re, sys
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"^ NAND2x1_ASAP7_75t_R (\S+) \([^;]*\.Y\(eco2_ready_out\)\);$", text, re.M | re.S)
if not gate:
    sys.exit("no NAND2x1 drives eco2_ready_out in the netlist")
text = text[:gate.start()] + " NOR2x1_ASAP7_75t_R" + text[gate.start() + len(" NAND2x1_ASAP7_75t_R"):]
open(path, "w").write(text)
print("Fault: %s, the spare NAND of hreadyout, is a NOR" % gate.group(1))
EOF
fi

# Registers that an ECO stage placed under other names: each line of the
# list gives a layout instance and the RTL register that it holds, and the
# synthesized netlist's register table gives that register's name there.
if [ -n "$register_list" ]; then
  python3 - "$register_list" "$(dirname "$synthesized")/registers.tsv" "$work/in/net.v" <<'EOF' || exit 5
import re, sys
wanted = {}
for line in open(sys.argv[2]):
    fields = line.rstrip("\n").split("\t")
    if not line.startswith("#") and len(fields) > 2 and fields[1] == "kept":
        wanted[fields[0]] = fields[2]
path = sys.argv[3]
text = open(path).read()
for line in open(sys.argv[1]):
    if not line.strip():
        continue
    instance, register = line.split()
    if register not in wanted:
        sys.exit("register %s is not in the synthesized netlist" % register)
    written = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance
    pattern = r"^(\s*\w+\s+)%s(\s+\()" % re.escape(written)
    text, count = re.subn(pattern, lambda match: "%s\\%s %s" % (match.group(1), wanted[register], match.group(2)),
                          text, flags=re.M)
    if count != 1:
        sys.exit("instance %s found %d times in the netlist" % (instance, count))
    print("Register %s: %s named %s" % (register, instance, wanted[register]))
open(path, "w").write(text)
EOF
fi

# Registers under synthesis's names
# A later revision can change a register's kind (write_q loses its reset in
# revision 3), and synthesis then appends another kind to its name. The
# layout keeps the name of the revision that placed the flop, so the name is
# taken from the synthesized netlist, whose stages guide the proof.
python3 - "$synthesized" "$work/in/net.v" <<'EOF' || exit 5
import collections, re, sys
pattern = re.compile(r"^(\s*\w+\s+)\\([^\s$]+)\$(\S+) ", re.M)
def names(text):
    by_base = collections.defaultdict(set)
    for _, base, kind in pattern.findall(text):
        by_base[base].add(kind)
    return by_base
synthesized = names(open(sys.argv[1]).read())
path = sys.argv[2]
text = open(path).read()
placed = names(text)
renamed = 0
def rename(match):
    global renamed
    lead, base, kind = match.groups()
    wanted = synthesized.get(base, set())
    if len(wanted) == 1 and len(placed[base]) == 1 and kind not in wanted:
        renamed += 1
        return "%s\\%s$%s " % (lead, base, next(iter(wanted)))
    return match.group(0)
text = pattern.sub(rename, text)
open(path, "w").write(text)
print("Registers renamed to synthesis's names: %d" % renamed)
EOF

# Reference without the scan outputs, with the level's defines
. "$root/tools/eqcheck_inputs.sh"

gatesyn ref --names flat --top organza_psl $lib_flags \
  --remove-port scan_out $defines -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
cp -r "$stages" "$work/in/stages"

sed -e "s#@LIBS@#${lib_list%, }#" "$root/tools/eqcheck_placed.job" > "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# Only the taps and end caps, which have no pins, may be dropped
if [ $status -eq 0 ]; then
  pinless=$(grep -c "^ [A-Za-z0-9_]* [^ ]* ();$" in/net.v || true)
  dropped=$(python3 -c 'import json; print(json.load(open("report.json"))["counted"]["instances_dropped"][1])')
  if [ "$dropped" != "$pinless" ]; then
    echo "eqcheck dropped $dropped instances of the netlist, which has $pinless without pins"
    status=1
  fi
fi

# The fault must be found where it was made
if [ "$case" != "placed" ] && [ $status -eq 1 ]; then
  point="tx_data[0]"
  [ "$case" = "eco_fault" ] && point="hrdata[9]"
  [ "$case" = "eco2_fault" ] && point="hreadyout"
  python3 - "$point" <<'EOF'
import json, sys
report = json.load(open("report.json"))
points = [difference["golden"] for difference in report["comparison"]["differences"]]
if report["verdict"] == "NOT-EQUIVALENT" and sys.argv[1] in points:
    print("Found: the netlist differs from the RTL at %s" % sys.argv[1])
EOF
fi
exit $status
