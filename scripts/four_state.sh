#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
case "${1:-}" in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "usage: scripts/four_state.sh [--selftest]"; exit 2 ;;
esac

build=build/four_state
mkdir -p "$build"

fail() {
  echo "four-state: $*"
  echo "four-state: FAIL"
  exit 1
}

# Check the simulator and the kit models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
echo "four-state: Icarus Verilog version ${version:-unknown}"
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cell_dir/sg13g2_stdcell.v"
  "$cell_dir/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Take the partition file list from its design description
read_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' "$1" "$2"
}

[ -f designs/carrier_demod.json ] || fail "designs/carrier_demod.json not found"
mapfile -t carrier_files < <(read_list designs/carrier_demod.json files)
mapfile -t includes < <(read_list designs/carrier_demod.json inc)

# Take the top file list from its design description, or else from the source folders
if [ -f design.json ]; then
  mapfile -t top_files < <(read_list design.json files)
  mapfile -t -O "${#includes[@]}" includes < <(read_list design.json inc)
else
  top_files=("${carrier_files[@]}")
  for file in rtl/common/*.sv rtl/top/vector_pkg.sv rtl/top/*.sv; do
    case " ${top_files[*]} " in
      *" $file "*) ;;
      *) top_files+=("$file") ;;
    esac
  done
fi

[ -n "${carrier_files[0]:-}" ] && [ -n "${top_files[0]:-}" ] || fail "no source files listed"
for file in "${carrier_files[@]}" "${top_files[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

include_flags=()
for folder in "${includes[@]}"; do
  if [ -n "$folder" ]; then
    include_flags+=("-I$folder")
  fi
done

# Compile one bench. Icarus cannot evaluate concurrent assertions, so they are dropped here and left to the
# function benches.
compile() {
  local name=$1 bench=$2 work=$3
  shift 3
  local log=$work/$name.compile.log

  mkdir -p "$work"
  echo "four-state: compiling $name"
  if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${include_flags[@]}" -s "${bench%.sv}" \
       -o "$work/$name.vvp" "tests/four_state/$bench" "$@" "${models[@]}" > "$log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$log" | head -n 40 || true
    echo "four-state: $name does not compile, see $log"
    return 1
  fi
  echo "four-state: $name compiled ($(grep -c 'sorry' "$log" || true) unsupported-feature notes in $log)"
}

# Run one bench; a missing PASS line is a failure too
run() {
  local name=$1 work=$2
  shift 2
  local log=$work/$name.run.log
  local status=0

  echo "four-state: running $name${*:+ $*}"
  timeout 900 stdbuf -oL vvp -n "$work/$name.vvp" "$@" 2>&1 | tee "$log" || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^four-state $name: PASS" "$log"; then
    return 1
  fi
}

# Check the current RTL
check() {
  local result=0

  if compile carrier_demod carrier_demod_x.sv "$build" "${carrier_files[@]}"; then
    run carrier_demod "$build" || result=1
  else
    result=1
  fi
  if compile demod_top demod_top_x.sv "$build" "${top_files[@]}"; then
    run demod_top "$build" || result=1
  else
    result=1
  fi
  return $result
}

# Replace one source by a copy with one line removed, and expect the bench to catch it
mutant() {
  local name=$1 bench=$2 source=$3 pattern=$4 port=$5
  shift 5
  local work=$build/selftest/$name
  local copy=$work/$(basename "$source")
  local files=()

  mkdir -p "$work"
  sed "$pattern" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "four-state: selftest $name could not break $source"
    return 1
  fi
  echo "four-state: selftest $name, $source without:"
  diff "$source" "$copy" | sed -n 's/^< /    /p'
  for file in "$@"; do
    if [ "$file" = "$source" ]; then
      files+=("$copy")
    else
      files+=("$file")
    fi
  done
  if [ "${files[*]}" = "$*" ]; then
    echo "four-state: selftest $name, $source is not in the file list"
    return 1
  fi

  # a short burst starts the engines, which is enough to show the fault
  compile "$name" "$bench" "$work" "${files[@]}" || return 1
  if run "$name" "$work" +samples=600; then
    echo "four-state: selftest $name passed a broken design"
    return 1
  fi
  if ! grep -q "FAULT .* $port = " "$work/$name.run.log"; then
    echo "four-state: selftest $name failed, but not on $port"
    return 1
  fi
  echo "four-state: selftest $name failed on $port as it must"
}

selftest_all() {
  local result=0

  mutant carrier_demod carrier_demod_x.sv rtl/carrier/finger_engine.sv \
    '/if (!rst_n) begin/,/end else begin/{/^      locked <= 1.b0;$/d}' stat_event \
    "${carrier_files[@]}" || result=1
  mutant demod_top demod_top_x.sv rtl/top/ahb_slave.sv \
    '/if (!rst_fab_n) begin/,/end else begin/{/^      hreadyout  <= 1.b1;$/d}' ahb_hreadyout \
    "${top_files[@]}" || result=1
  return $result
}

if [ "$selftest" -eq 1 ]; then
  if selftest_all; then
    echo "four-state: selftest PASS"
    exit 0
  fi
  echo "four-state: selftest FAIL"
  exit 1
fi

if check; then
  echo "four-state: PASS"
  exit 0
fi
echo "four-state: FAIL"
exit 1
