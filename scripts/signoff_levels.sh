#!/usr/bin/env bash
# Signs off several levels, each named BLOCK/RELEASE, from nothing:
#   bash scripts/signoff_levels.sh 'SIGNOFF FLAGS' LEVEL...
# 1. Every level's build folder is emptied once, and the layouts are built: the levels that share a
#    folder (the five-lane 1.x levels) one after the other, the folders side by side, each flow on
#    its fixed thread count.
# 2. The levels are signed off one at a time, in the order given, since one sign-off run needs most
#    of the memory. The project checks of each level (for a 1.x level, its released DEF hash) run in
#    one chain beside the sign-off runs.
# 3. Each level's steps and exits are printed, and the script exits 1 unless every step of every
#    level passed.
set -u
cd "$(dirname "$0")/.."
flags=$1
shift
levels=("$@")
[ "${#levels[@]}" -gt 0 ] || { echo "no level to sign off"; exit 2; }
log_dir=build/signoff/levels
mkdir -p "$log_dir"
started=$SECONDS

folder_of() {
  make --no-print-directory -s print-build-dir BLOCK="${1%/*}" RELEASE="${1#*/}"
}

# 1. BUILD
declare -A group
order=()
for level in "${levels[@]}"; do
  folder=$(folder_of "$level") || { echo "$level names no level"; exit 2; }
  [ -n "${group[$folder]+set}" ] || order+=("$folder")
  group[$folder]="${group[$folder]:-} $level"
done
for folder in "${order[@]}"; do
  first=${group[$folder]# }
  first=${first%% *}
  make --no-print-directory clean BLOCK="${first%/*}" RELEASE="${first#*/}" > /dev/null
done
pids=()
for folder in "${order[@]}"; do
  (
    for level in ${group[$folder]}; do
      name=${level/\//-}
      if make --no-print-directory signoff-build BLOCK="${level%/*}" RELEASE="${level#*/}" \
          > "$log_dir/build-$name.log" 2>&1; then
        echo "$level layout built ($((SECONDS - started)) s)"
      else
        echo "$level layout FAILED ($((SECONDS - started)) s), log $log_dir/build-$name.log"
      fi
    done
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# 2. SIGN-OFF RUNS AND CHECKS
(
  for level in "${levels[@]}"; do
    make --no-print-directory signoff-checks BLOCK="${level%/*}" RELEASE="${level#*/}" \
      > "$log_dir/checks-${level/\//-}.log" 2>&1
    echo "$level project checks done ($((SECONDS - started)) s)"
  done
) &
checks=$!
for level in "${levels[@]}"; do
  verdict=$(make --no-print-directory signoff-run BLOCK="${level%/*}" RELEASE="${level#*/}" SIGNOFF_FLAGS="$flags" \
    2> "$log_dir/run-${level/\//-}.err" | tail -1)
  echo "$level: ${verdict:-no verdict} ($((SECONDS - started)) s)"
done
wait "$checks"

# 3. SUMMARY
status=0
for level in "${levels[@]}"; do
  echo "== $level"
  make --no-print-directory signoff-status BLOCK="${level%/*}" RELEASE="${level#*/}" || status=1
done
echo "levels: ${levels[*]}"
echo "commit: $(git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ' (with changes)')"
for level in "${levels[@]}"; do
  def=$(make --no-print-directory -s print-release-def BLOCK="${level%/*}" RELEASE="${level#*/}")
  if [ -f "$def" ]; then
    echo "$level DEF sha256 $(sha256sum "$def" | cut -c1-12) $def"
  else
    echo "$level DEF missing: $def"
    status=1
  fi
done
echo "time: $((SECONDS - started)) s"
[ "$status" -eq 0 ] && echo "ALL LEVELS SIGNED OFF" || echo "NOT ALL LEVELS SIGNED OFF"
exit $status
