#!/usr/bin/env bash
# Flat timing of the demodulator
set -euo pipefail
cd "$(dirname "$0")/.."

top_results=build/demod_top/results/ihp-sg13g2/demod_top/eco
carrier_results=build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco
top_odb=$top_results/6_final.odb
top_netlist=$top_results/6_final.v
carrier_odb=$carrier_results/6_final.odb
carrier_netlist=$carrier_results/6_final.v
netlist_given=0
netlist_from_odb=0
estimate=0
reuse=""
ground_port_coupling=0
modes="func shift"
corners="slow_1p08V_125C fast_1p32V_m40C"
margin=0
balance_limit=0.1
threads=4
out=build/flat_timing

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --top-odb FILE          top database ($top_odb)
  --top-netlist FILE      top netlist ($top_netlist)
  --carrier-odb FILE      partition database ($carrier_odb)
  --carrier-netlist FILE  partition netlist ($carrier_netlist)
  --netlist-from-odb      write both netlists from the databases, which a placed database needs
  --estimate              estimate the wires from placement instead of extracting them
  --reuse DIR             take the parasitics, and any netlists written from the databases, from an earlier run
  --ground-port-coupling  ground the coupling at the partition's port nodes, which read_spef -path drops
  --modes LIST            modes ($modes)
  --corners LIST          corners ($corners)
  --margin NS             least slack that passes ($margin)
  --balance-limit NS      largest offset of a partition's mean register clock arrival from the top's ($balance_limit)
  --threads N             sessions at once ($threads)
  --out DIR               results ($out)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-odb) top_odb=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; netlist_given=1; shift 2 ;;
    --carrier-odb) carrier_odb=$2; shift 2 ;;
    --carrier-netlist) carrier_netlist=$2; netlist_given=1; shift 2 ;;
    --netlist-from-odb) netlist_from_odb=1; shift ;;
    --estimate) estimate=1; shift ;;
    --reuse) reuse=$2; shift 2 ;;
    --ground-port-coupling) ground_port_coupling=1; shift ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    --balance-limit) balance_limit=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

fail() {
  echo "flat timing: $*"
  echo "flat timing: FAIL"
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

# Wait until fewer than the allowed number of sessions are running
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
}

# Check the tools and inputs
for tool in sta openroad timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rules=$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
views=build/views
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
need "$rules" "$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl" scripts/flat_timing.tcl
for mode in $modes; do
  need constraints/demod_top.$mode.sdc
done
if [ -n "$reuse" ]; then
  [ -d "$reuse/parasitics" ] || fail "missing input $reuse/parasitics"
  reuse=$(cd "$reuse" && pwd)
  if [ "$netlist_given" -eq 0 ] && [ -s "$reuse/netlist/top.v" ]; then
    top_netlist=$reuse/netlist/top.v
    carrier_netlist=$reuse/netlist/carrier.v
  fi
  need "$top_netlist" "$carrier_netlist"
elif [ "$netlist_from_odb" -eq 1 ]; then
  need "$top_odb" "$carrier_odb"
else
  need "$top_odb" "$carrier_odb" "$top_netlist" "$carrier_netlist"
fi

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
echo "flat timing: results in $out"

# Extract each level at each corner, or estimate it once from placement
extract() {
  local odb=$1 name=$2 scale=$3 netlist=$4
  local log=$out/parasitics/$name.log

  echo "flat timing: parasitics $name from $odb"
  if ! EXTRACT_ODB=$odb EXTRACT_SPEF=$out/parasitics/$name.spef EXTRACT_SCALE=$scale EXTRACT_NETLIST=$netlist \
       EXTRACT_RULES=$rules EXTRACT_LIBERTY=$views/sg13g2_stdcell_typ_1p20V_25C.lib \
       timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$out/extract.tcl" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "flat timing: parasitics $name failed, see $log"
    return 1
  fi
  if [ ! -s "$out/parasitics/$name.spef" ] || grep -q '^\[ERROR' "$log"; then
    echo "flat timing: parasitics $name failed, see $log"
    return 1
  fi
}

if [ -n "$reuse" ]; then
  parasitics=$reuse/parasitics
else
  parasitics=$out/parasitics
  mkdir -p "$parasitics" "$out/netlist"
  cat > "$out/extract.tcl" <<'EOF'
read_db $::env(EXTRACT_ODB)

# Write the netlist that matches the parasitics, without fill
if {$::env(EXTRACT_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST)
}

if {$::env(EXTRACT_SCALE) eq "estimate"} {
  # Estimate the wires from placement
  read_liberty $::env(EXTRACT_LIBERTY)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(EXTRACT_SPEF)
} else {
  # Extract with the kit's rules, then scale capacitance to the corner. The rules are nominal only, so capacitance
  # is taken 12% up for maximum RC and 12% down for minimum RC, the spread that the sign-off extraction uses.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  adjust_rc -gndc_factor $::env(EXTRACT_SCALE) -cc_factor $::env(EXTRACT_SCALE)
  write_spef $::env(EXTRACT_SPEF)
}
EOF

  started=()
  for level in top carrier; do
    if [ $level = top ]; then odb=$top_odb; else odb=$carrier_odb; fi
    netlist=""
    if [ "$netlist_from_odb" -eq 1 ]; then
      netlist=$out/netlist/$level.v
    fi
    if [ "$estimate" -eq 1 ]; then
      throttle
      extract "$odb" ${level}_estimate estimate "$netlist" &
      started+=($!)
      continue
    fi
    for corner in $corners; do
      case $corner in
        slow*) scale=1.12 ;;
        fast*) scale=0.88 ;;
        *) scale=1.0 ;;
      esac
      throttle
      extract "$odb" ${level}_$corner $scale "$netlist" &
      started+=($!)
      netlist=""
    done
  done
  status=0
  for job in "${started[@]}"; do
    wait "$job" || status=1
  done
  [ $status -eq 0 ] || fail "parasitics could not be written"

  if [ "$estimate" -eq 1 ]; then
    for level in top carrier; do
      for corner in $corners; do
        ln -s ${level}_estimate.spef "$parasitics/${level}_$corner.spef"
      done
    done
  fi
  if [ "$netlist_from_odb" -eq 1 ]; then
    top_netlist=$out/netlist/top.v
    carrier_netlist=$out/netlist/carrier.v
    need "$top_netlist" "$carrier_netlist"
  fi
fi

# Ground the coupling at the partition's port nodes. OpenSTA drops these capacitors when it reads the partition's
# parasitics into an instance, and grounds every other coupling capacitor.
carrier_spef_dir=$parasitics
if [ "$ground_port_coupling" -eq 1 ]; then
  carrier_spef_dir=$out/port_coupling
  mkdir -p "$carrier_spef_dir"
  for corner in $corners; do
    need "$parasitics/carrier_$corner.spef"
    python3 scripts/ground_port_coupling.py "$parasitics/carrier_$corner.spef" "$carrier_spef_dir/carrier_$corner.spef" \
      || fail "the partition's parasitics at $corner could not be prepared"
  done
fi

# Name the corner's Liberty files, the kit's SRAMs among them
liberty() {
  local corner=$1 sram_corner=$1 macro
  case $corner in
    fast_1p32V_m40C) sram_corner=fast_1p32V_m55C ;;
  esac
  echo "$views/sg13g2_stdcell_$corner.lib"
  for macro in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "$top_netlist" "$carrier_netlist" | sort -u); do
    echo "$sram/${macro}_$sram_corner.lib"
  done
}

# Time one mode at one corner in a session of its own
run() {
  local mode=$1 corner=$2
  local work=$out/${mode}_$corner
  local log=$work/sta.log
  local libraries status=0 warnings

  mkdir -p "$work"
  libraries=$(liberty $corner | tr '\n' ' ')
  need $libraries "$parasitics/top_$corner.spef" "$parasitics/carrier_$corner.spef"
  echo "flat timing: timing $mode at $corner"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$libraries FLAT_OUT=$work FLAT_MARGIN=$margin FLAT_BALANCE_LIMIT=$balance_limit \
    FLAT_TOP_NETLIST=$top_netlist FLAT_CARRIER_NETLIST=$carrier_netlist \
    FLAT_TOP_SPEF=$parasitics/top_$corner.spef FLAT_CARRIER_SPEF=$carrier_spef_dir/carrier_$corner.spef \
    FLAT_INSTANCES="u_car0 u_car1 u_car2 u_car3" FLAT_SDC=constraints/demod_top.$mode.sdc \
    timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1 || status=$?
  grep "^flat timing $mode $corner:" "$log" || true
  if [ $status -eq 124 ]; then
    echo "flat timing $mode $corner: sta timed out after 30 minutes"
  fi

  # Fail on a reader's warning too, since a stale or foreign netlist or SPEF shows there first. The two clocks
  # are asynchronous, so the warning that they share no period is expected.
  warnings=$(grep -E '^(Error|Warning)' "$log" | grep -c -v 'No common period was found between clocks clk_demod and clk_fab' || true)
  if [ "$warnings" -gt 0 ]; then
    grep -E '^(Error|Warning)' "$log" | grep -v 'No common period was found' | head -n 200 > "$work/warnings.txt" || true
    echo "flat timing $mode $corner: $warnings errors or warnings, such as:"
    head -n 5 "$work/warnings.txt"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^flat timing $mode $corner: PASS" "$log"
}

started=()
names=()
for mode in $modes; do
  for corner in $corners; do
    throttle
    run $mode $corner &
    started+=($!)
    names+=("$mode $corner")
  done
done
failed=()
for i in "${!started[@]}"; do
  wait "${started[$i]}" || failed+=("${names[$i]}")
done

# Summarize the sessions
summary=$out/summary.txt
value() {
  awk -v key="$1" '$1 == key {print $2}' "$2"
}
{
  printf '%-6s %-16s %10s %10s %15s %15s %11s  %s\n' mode corner setup_ns hold_ns crossing_setup crossing_hold balance_ns result
  for mode in $modes; do
    for corner in $corners; do
      file=$out/${mode}_$corner/summary.txt
      result=PASS
      case " ${failed[*]:-} " in
        *" $mode $corner "*) result=FAIL ;;
      esac
      if [ -s "$file" ]; then
        printf '%-6s %-16s %10s %10s %15s %15s %11s  %s\n' $mode $corner "$(value setup_slack_ns "$file")" \
          "$(value hold_slack_ns "$file")" "$(value crossing_setup_slack_ns "$file")" \
          "$(value crossing_hold_slack_ns "$file")" "$(value balance_offset_ns "$file")" $result
      else
        printf '%-6s %-16s %10s %10s %15s %15s %11s  %s\n' $mode $corner - - - - - FAIL
      fi
    done
  done
  for name in "${failed[@]}"; do
    grep -h '^reason' "$out/${name/ /_}/summary.txt" 2>/dev/null | sed "s/^reason/$name:/" || true
  done
} > "$summary"
cat "$summary"

if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#started[@]} sessions failed"
fi
echo "flat timing: PASS"
