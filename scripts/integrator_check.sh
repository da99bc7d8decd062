#!/usr/bin/env bash
# Integrator's read of the hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."

handoff=build/handoff
models=""
views=build/views
out=build/integrator_check
parts="floorplan liberty compare"
corners="slow typ fast"
netlist_tables=""
optimistic_limit=0.010
pessimistic_limit=0.100
threads=4

usage() {
  cat <<EOF
usage: scripts/integrator_check.sh [options]
  --handoff DIR              hand-off views ($handoff)
  --models DIR               folder of the timing model pairs (the hand-off views)
  --views DIR                approved-cell views ($views)
  --out DIR                  results ($out)
  --parts LIST               floorplan, liberty, compare ($parts)
  --corners LIST             corners of the liberty and compare parts ($corners)
  --netlist-tables DIR       take the netlist side's port slacks from an earlier run's results
  --optimistic-limit NS      largest model slack above the netlist's that passes ($optimistic_limit)
  --pessimistic-limit NS     largest model slack below the netlist's that passes ($pessimistic_limit)
  --threads N                sessions at once, each on one thread ($threads)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --handoff) handoff=$2; shift 2 ;;
    --models) models=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --parts) parts=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --netlist-tables) netlist_tables=$2; shift 2 ;;
    --optimistic-limit) optimistic_limit=$2; shift 2 ;;
    --pessimistic-limit) pessimistic_limit=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

start=$(date +%s)
progress() {
  echo "integrator check: $* ($(( $(date +%s) - start )) s)"
}

fail() {
  echo "integrator check: $*"
  echo "integrator check: FAIL"
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
}

# Corner names of the kit's standard cells and SRAMs, whose fast view is at -55 C
full_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}
sram_corner() {
  case $1 in
    fast) echo fast_1p32V_m55C ;;
    *) full_corner "$1" ;;
  esac
}

# Check the tools and inputs
for tool in openroad sta timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for part in $parts; do
  case $part in
    floorplan|liberty|compare) ;;
    *) fail "unknown part $part" ;;
  esac
done
[ -n "$corners" ] || fail "no corners given"
for corner in $corners; do
  case $corner in
    slow|typ|fast) ;;
    *) fail "unknown corner $corner" ;;
  esac
done
has() {
  [[ " $parts " == *" $1 "* ]]
}
if has compare && ! has liberty; then
  fail "the comparison needs the liberty part"
fi
models=${models:-$handoff}
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
partitions="u_car0 u_car1 u_car2 u_car3"
need flow/common.mk "$handoff/demod_top.v" "$handoff/demod_top.func.sdc" "$handoff/reference_pins.txt"
if has floorplan; then
  need "$tech_lef" "$views/sg13g2_stdcell.lef" "$handoff/demod_top.lef" "$models/demod_top_typ_late.lib"
fi
if has liberty; then
  for corner in $corners; do
    need "$models/demod_top_${corner}_early.lib" "$models/demod_top_${corner}_late.lib" \
      "$views/sg13g2_stdcell_$(full_corner $corner).lib"
  done
fi
if has compare && [ -n "$netlist_tables" ]; then
  need "$netlist_tables/demod_wrapper.v" "$netlist_tables/demod_wrapper.spef"
  for corner in $corners; do
    need "$netlist_tables/netlist_$corner.slacks" "$netlist_tables/demod_wrapper.$corner.sdc"
  done
  netlist_tables=$(cd "$netlist_tables" && pwd)
elif has compare; then
  need "$handoff/carrier_demod.v"
  for corner in $corners; do
    need "$handoff/demod_top_$corner.spef" "$handoff/carrier_demod_$corner.spef"
    for macro in $macros; do
      need "$sram/${macro}_$(sram_corner $corner).lib"
    done
  done
fi
# Fuse-bank keep-out in the block's north-east corner, as fractions of its outline where it begins
keepout_x=$(sed -n 's/^export KEEPOUT_X *= *//p' flow/common.mk)
keepout_y=$(sed -n 's/^export KEEPOUT_Y *= *//p' flow/common.mk)
[ -n "$keepout_x" ] && [ -n "$keepout_y" ] || fail "no KEEPOUT_X or KEEPOUT_Y in flow/common.mk"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
progress "reading the views in $handoff and the model pairs in $models, results in $out"

# Write a wrapper that connects each port of demod_top's netlist to a port of its own name, and the wrapper's
# parasitics. Each wrapper net is a bare connection, as on the model side, but the netlist side needs it in SPEF to
# join the wrapper's port to the block's port net, which would otherwise be left partially annotated.
python3 - "$handoff/demod_top.v" "$out/demod_wrapper.v" "$out/demod_wrapper.spef" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"^module\s+demod_top\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"error: no module demod_top in {sys.argv[1]}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M)
names = [name for _, _, _, _, name in ports]
if sorted(names) != sorted(name.strip() for name in module.group(1).split(",")):
    sys.exit("error: the port list and the port declarations of demod_top differ")
lines = ["// Test wrapper around demod_top, written by scripts/integrator_check.sh",
         "module demod_wrapper (" + ", ".join(names) + ");"]
lines += [f"  {direction} {width}{name};" for direction, width, _, _, name in ports]
lines.append("  demod_top u_demod (" + ", ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")

spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "demod_wrapper"', '*DATE ""', '*VENDOR ""',
        '*PROGRAM "scripts/integrator_check.sh"', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY", ""]
bits = 0
for direction, _, high, low, name in ports:
    code = {"input": "I", "output": "O", "inout": "B"}[direction]
    indices = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
    for index in indices:
        bit = name if index is None else f"{name}[{index}]"
        spef += [f"*D_NET {bit} 0", "*CONN", f"*P {bit} {code}", f"*I u_demod:{bit} {code}", "*RES",
                 f"1 {bit} u_demod:{bit} 0", "*END", ""]
        bits += 1
open(sys.argv[3], "w").write("\n".join(spef))
print(f"integrator check: wrapper with {len(names)} ports, {bits} bits")
EOF

# Run one session, and fail it on an error or a warning in its log. The two clocks are asynchronous, so the warning
# that they share no period is expected.
session() {
  local name=$1 tool=$2 script=$3 status=0
  local log=$out/$name.log
  timeout 900 $tool -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1 || status=$?
  grep '^integrator check ' "$log" || true
  if [ $status -ne 0 ] || grep -E '^(\[ERROR|Error|\[WARNING|Warning)' "$log" \
       | grep -qv 'No common period was found between clocks clk_demod and clk_fab'; then
    grep -E '^(\[ERROR|Error|\[WARNING|Warning)' "$log" | head -n 10 || true
    [ $status -eq 124 ] && echo "integrator check: $name timed out"
    echo "integrator check: $name failed, see $log"
    return 1
  fi
}

started=()
names=()
declare -A exit_status
launch() {
  started+=($!)
  names+=("$1")
}
collect() {
  local index=$1
  [ -n "${exit_status[$index]:-}" ] && return
  if wait "${started[$index]}"; then
    exit_status[$index]=0
  else
    exit_status[$index]=1
  fi
}

# Abstract in a test floorplan, with a cell and its routes in the keep-out
if has floorplan; then
  throttle
  INTEGRATOR_TECH_LEF=$tech_lef INTEGRATOR_CELL_LEF=$views/sg13g2_stdcell.lef INTEGRATOR_BLOCK_LEF=$handoff/demod_top.lef \
    INTEGRATOR_BLOCK_LIBERTY=$models/demod_top_typ_late.lib INTEGRATOR_WRAPPER=$out/demod_wrapper.v \
    INTEGRATOR_KEEPOUT_X=$keepout_x INTEGRATOR_KEEPOUT_Y=$keepout_y \
    session floorplan openroad scripts/integrator_floorplan.tcl &
  launch floorplan
fi

# Timing model pairs in the wrapper at each corner, with port slacks for the comparison
declare -A liberty_index
if has liberty; then
  for corner in $corners; do
    throttle
    (
      export INTEGRATOR_CORNER=$corner INTEGRATOR_OUT=$out INTEGRATOR_WRAPPER=$out/demod_wrapper.v
      export INTEGRATOR_CELL_LIBERTY=$views/sg13g2_stdcell_$(full_corner $corner).lib
      export INTEGRATOR_BLOCK_EARLY=$models/demod_top_${corner}_early.lib
      export INTEGRATOR_BLOCK_LATE=$models/demod_top_${corner}_late.lib
      export INTEGRATOR_SDC=$handoff/demod_top.func.sdc INTEGRATOR_REFERENCES=$handoff/reference_pins.txt
      if has compare; then
        export INTEGRATOR_SLACKS=$out/model_$corner.slacks
      fi
      session liberty_$corner sta scripts/integrator_liberty.tcl
    ) &
    launch "liberty $corner"
    liberty_index[$corner]=$(( ${#started[@]} - 1 ))
  done
fi

# The block from its netlist, with the partitions flat, in the same wrapper under the same adapted constraints,
# which its corner's liberty session writes
if has compare && [ -z "$netlist_tables" ]; then
  for corner in $corners; do
    collect "${liberty_index[$corner]}"
    [ "${exit_status[${liberty_index[$corner]}]}" -eq 0 ] || continue
    libraries="$views/sg13g2_stdcell_$(full_corner $corner).lib"
    for macro in $macros; do
      libraries+=" $sram/${macro}_$(sram_corner $corner).lib"
    done
    # Ground the coupling at both levels' port nodes, which OpenSTA drops when it reads a block into an instance
    mkdir -p "$out/parasitics"
    for level in demod_top carrier_demod; do
      python3 scripts/ground_port_coupling.py "$handoff/${level}_$corner.spef" "$out/parasitics/${level}_$corner.spef" \
        > "$out/parasitics/${level}_$corner.log" || fail "the $level parasitics at $corner could not be prepared"
    done
    throttle
    INTEGRATOR_CORNER=$corner INTEGRATOR_LIBERTY=$libraries INTEGRATOR_WRAPPER=$out/demod_wrapper.v \
      INTEGRATOR_NETLISTS="$handoff/demod_top.v $handoff/carrier_demod.v" INTEGRATOR_PARTITIONS=$partitions \
      INTEGRATOR_WRAPPER_SPEF=$out/demod_wrapper.spef INTEGRATOR_SPEF=$out/parasitics/demod_top_$corner.spef \
      INTEGRATOR_PARTITION_SPEF=$out/parasitics/carrier_demod_$corner.spef INTEGRATOR_SDC=$out/demod_wrapper.$corner.sdc \
      INTEGRATOR_REFERENCES=$handoff/reference_pins.txt INTEGRATOR_SLACKS=$out/netlist_$corner.slacks \
      session netlist_$corner sta scripts/integrator_netlist.tcl &
    launch "netlist $corner"
  done
fi

failed=()
for index in "${!started[@]}"; do
  collect $index
  [ "${exit_status[$index]}" -eq 0 ] || failed+=("${names[$index]}")
done
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} sessions failed: ${failed[*]}"
progress "every session read its views cleanly"

# Take the netlist side from an earlier run, which must have timed the same wrapper under the same constraints
if has compare && [ -n "$netlist_tables" ]; then
  for file in demod_wrapper.v demod_wrapper.spef; do
    cmp -s "$netlist_tables/$file" "$out/$file" || fail "$file differs from the one in $netlist_tables"
  done
  for corner in $corners; do
    cmp -s "$netlist_tables/demod_wrapper.$corner.sdc" "$out/demod_wrapper.$corner.sdc" \
      || fail "demod_wrapper.$corner.sdc differs from the one that the netlist tables in $netlist_tables were timed with"
    cp "$netlist_tables/netlist_$corner.slacks" "$out/netlist_$corner.slacks"
  done
  progress "netlist side taken from $netlist_tables"
fi

# Compare each port arc of the model pair with the netlist: setup and hold at an input, the late and early
# clock-to-output at an output, each for a rising and a falling port. The clock ports' slacks are the worst of
# their domains, not arcs, so they are left out.
clock_ports="clk_demod clk_fab"
# Inputs that reach nothing inside the block, so that the model has no arc for them, each with its reason. The
# reader gives such a dangling port a finite slack on the netlist side, which is not compared.
unloaded_inputs=(
  "ahb_haddr[0] byte address bit, not decoded because the slave decodes word addresses (ahb_haddr[11:2])"
  "ahb_haddr[1] byte address bit, not decoded because the slave decodes word addresses (ahb_haddr[11:2])"
  "ahb_htrans[0] not decoded because bit 1 alone marks a NONSEQ or SEQ transfer"
)
if has compare; then
  status=0
  python3 - "$out" "$corners" "$optimistic_limit" "$pessimistic_limit" "$clock_ports" "${unloaded_inputs[@]}" <<'EOF' \
    || status=$?
import math
import sys

out, corners, optimistic, pessimistic, clocks = sys.argv[1], sys.argv[2].split(), float(sys.argv[3]), \
    float(sys.argv[4]), sys.argv[5].split()
listed = dict(entry.split(" ", 1) for entry in sys.argv[6:])
arcs = [("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")]
checks = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock_to_output_late", ("output", "min"): "clock_to_output_early"}
problems = []
excess = {}


def read(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != 7 or fields[1] not in ("input", "output") or \
                    fields[2] not in ("constant", "unloaded", "-"):
                raise ValueError
            values = [float(text) for text in fields[3:]]
        except ValueError:
            sys.exit(f"integrator check: line {number} of {path} could not be read: {line.strip()}")
        table[fields[0]] = (fields[1], fields[2],
                            [value if math.isfinite(value) and abs(value) < 1e20 else None for value in values])
    if not table:
        sys.exit(f"integrator check: no port slacks in {path}")
    return table


def arc_name(row):
    return f"{row[0]} {row[1]} {row[2]}"


summary = []
for corner in corners:
    model = read(f"{out}/model_{corner}.slacks")
    netlist = read(f"{out}/netlist_{corner}.slacks")
    if set(model) != set(netlist):
        problems.append(f"{corner}: ports on one side only: {' '.join(sorted(set(model) ^ set(netlist)))}")
    rows = []
    for port in sorted(set(model) & set(netlist)):
        direction, model_state, model_values = model[port]
        if netlist[port][0] != direction:
            problems.append(f"{corner}: {port} is an {direction} of the model and an {netlist[port][0]} of the netlist")
            continue
        netlist_state, netlist_values = netlist[port][1:]
        if netlist_state == "unloaded" and port not in listed:
            problems.append(f"{corner}: {port} reaches nothing in the netlist and is not listed as unloaded")
        elif netlist_state != "unloaded" and port in listed:
            problems.append(f"{corner}: {port} is listed as unloaded but reaches the netlist's cells")
        for (side, edge), model_value, netlist_value in zip(arcs, model_values, netlist_values):
            row = [port, checks[direction, side], edge, netlist_value, model_value, None]
            if port in clocks:
                row.append("clock")
            elif "constant" in (model_state, netlist_state):
                row.append("constant" if model_state == netlist_state else "unmatched")
            elif netlist_state == "unloaded":
                row.append("unloaded" if model_value is None and port in listed else "unmatched")
            elif model_value is None and netlist_value is None:
                row.append("untimed")
            elif model_value is None or netlist_value is None:
                row.append("unmatched")
            else:
                difference = model_value - netlist_value
                row[5] = difference
                if difference > optimistic + 5e-7:
                    row.append("optimistic")
                elif difference < -pessimistic - 5e-7:
                    row.append("pessimistic")
                else:
                    row.append("within")
            rows.append(row)

    number = lambda value: "-" if value is None else f"{value:.3f}"
    with open(f"{out}/compare_{corner}.txt", "w") as file:
        file.write(f"# port arcs of demod_top at corner {corner}, model pair against netlist, written by"
                   " scripts/integrator_check.sh\n")
        file.write(f"# difference = model slack - netlist slack, bounds +{optimistic:.3f} ns (optimistic) and"
                   f" -{pessimistic:.3f} ns (pessimistic)\n")
        file.write(f"{'port':<18} {'check':<22} {'edge':<5} {'netlist_ns':>10} {'model_ns':>10} {'difference_ns':>13}"
                   "  status\n")
        for row in rows:
            difference = "-" if row[5] is None else f"{row[5]:+.3f}"
            file.write(f"{row[0]:<18} {row[1]:<22} {row[2]:<5} {number(row[3]):>10} {number(row[4]):>10}"
                       f" {difference:>13}  {row[6]}\n")

    count = {status: sum(row[6] == status for row in rows) for status in
             ("within", "optimistic", "pessimistic", "untimed", "constant", "unloaded", "clock", "unmatched")}
    compared = [row for row in rows if row[5] is not None]
    if not compared:
        problems.append(f"{corner}: no arc is timed on both sides")
    for row in rows:
        if row[6] == "unmatched":
            problems.append(f"{corner}: {arc_name(row)} is timed or constant on one side only"
                            f" (netlist {number(row[3])}, model {number(row[4])})")
    beyond = [row for row in rows if row[6] in ("optimistic", "pessimistic")]
    beyond.sort(key=lambda row: -(row[5] - optimistic if row[6] == "optimistic" else -pessimistic - row[5]))
    excess[corner] = [f"{corner}: {arc_name(row)} beyond the {row[6]} bound, difference {row[5]:+.3f} ns"
                      for row in beyond]
    high = max(compared, key=lambda row: row[5]) if compared else None
    low = min(compared, key=lambda row: row[5]) if compared else None
    summary.append((corner, len(rows), len(compared), count, high, low))

lines = [f"{'corner':<6} {'arcs':>5} {'compared':>8} {'within':>6} {'optimistic':>10} {'pessimistic':>11}"
         f" {'untimed':>7} {'constant':>8} {'unloaded':>8} {'clock':>5} {'unmatched':>9}"]
for corner, total, compared, count, _, _ in summary:
    lines.append(f"{corner:<6} {total:>5} {compared:>8} {count['within']:>6} {count['optimistic']:>10}"
                 f" {count['pessimistic']:>11} {count['untimed']:>7} {count['constant']:>8} {count['unloaded']:>8}"
                 f" {count['clock']:>5} {count['unmatched']:>9}")
lines.append("")
lines.append(f"{'corner':<6} {'most optimistic (ns)':>20}  {'arc':<40} {'most pessimistic (ns)':>21}  arc")
for corner, _, _, _, high, low in summary:
    if high is None:
        lines.append(f"{corner:<6} {'-':>20}  {'-':<40} {'-':>21}  -")
        continue
    lines.append(f"{corner:<6} {high[5]:>+20.3f}  {arc_name(high):<40} {low[5]:>+21.3f}  {arc_name(low)}")
lines.append(f"difference = model slack - netlist slack, which passes from -{pessimistic:.3f} ns to"
             f" +{optimistic:.3f} ns")
open(f"{out}/compare_summary.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
for problem in problems[:30]:
    print(f"integrator check: {problem}")
if len(problems) > 30:
    print(f"integrator check: {len(problems) - 30} more problems, see {out}/compare_*.txt")
for corner, lines in excess.items():
    for line in lines[:10]:
        print(f"integrator check: {line}")
    if len(lines) > 10:
        print(f"integrator check: {corner}: {len(lines) - 10} more arcs beyond the bounds, see compare_{corner}.txt")
sys.exit(1 if problems or any(excess.values()) else 0)
EOF
  [ $status -eq 0 ] || fail "the model pair's port arcs do not match the netlist's"
  progress "the model pair's port arcs agree with the netlist"
fi
echo "integrator check: PASS"
