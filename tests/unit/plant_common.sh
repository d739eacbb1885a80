# ----------------------------------------------------------------------------
# plant_common.sh  Shared steps of the unit planted-fault scripts
# ----------------------------------------------------------------------------
# Sourced by each folder's planted.sh, which sets build before its first
# plant. Every step that cannot run reports the plant and sets status to 1.

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=$root/rtl
status=0
plant_flags=()

# ============================================================================
# Copy of one RTL file with one edit
# ============================================================================
# plant_copy NAME FILE FROM TO
plant_copy() {
  plant_name=$1
  plant_file=$2
  plant_dir=$build/$plant_name
  rm -rf "$plant_dir" && mkdir -p "$plant_dir"
  python3 - "$rtl/$plant_file" "$plant_dir/$plant_file" "$3" "$4" <<'PY' \
    || { echo "$plant_name: edit does not apply"; status=1; return 1; }
import sys
src, dst, old, new = sys.argv[1:5]
text = open(src).read()
if text.count(old) != 1:
    sys.exit(1)
open(dst, "w").write(text.replace(old, new))
PY
}

# ============================================================================
# Testbench build on the copy
# ============================================================================
# plant_build TOP SOURCE...
# The copy stands in for the source that names the same RTL file.
plant_build() {
  local top=$1 source
  local sources=()
  shift
  for source in "$@"; do
    [ "$source" = "$rtl/$plant_file" ] && source=$plant_dir/$plant_file
    sources+=("$source")
  done
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style "${plant_flags[@]}" \
    --top-module "$top" -Mdir "$plant_dir/obj" -o ../tb "${sources[@]}" \
    > "$plant_dir/build.log" 2>&1 || { echo "$plant_name: build failed"; status=1; return 1; }
}

# ============================================================================
# Seeds and verdict
# ============================================================================
# plant_run SEEDS ARGUMENT...
plant_run() {
  local count=$1 seed
  shift
  plant_failed=0
  for seed in $(seq 1 "$count"); do
    "$plant_dir/tb" +seed=$seed "$@" > "$plant_dir/seed$seed.log" 2>&1
    grep -q '^PASS' "$plant_dir/seed$seed.log" || plant_failed=$((plant_failed+1))
  done
}

# plant_report HOW [PATTERN]
# HOW follows "caught" in the line, PATTERN picks the first error quoted.
plant_report() {
  local how=$1 pattern=${2:-ERROR}
  if [ $plant_failed -gt 0 ]; then
    echo "$plant_name: caught${how:+ $how} ($(grep -h -m1 "$pattern" "$plant_dir"/seed*.log | head -1))"
  else
    echo "$plant_name: NOT caught"
    status=1
  fi
}
