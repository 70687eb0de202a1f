#!/usr/bin/env bash
# Release run of one revision
set -u
cd "$(dirname "$0")/.."

rev=${1:?usage: scripts/release.sh REV}
build=${BUILD:-build}
signoff_cores=${SIGNOFF_CORES:-6}
route_cores=${ROUTE_CORES:-${NUM_CORES:-10}}
dir=$build/release/$rev
# Detailed routes take up to 28 GB, so they run one at a time across both revisions
lock=${ROUTE_LOCK:-$build/release/route.lock}
mkdir -p "$dir"
configs=$([ "$rev" = base ] || echo "_$rev")
slice_results=$build/mud_slice-$rev/results/asap7/mud_slice
top_results=$build/calicut_mud-$rev/results/asap7/calicut_mud
status=0
# The running revision's process, which the other revision's run looks for (wait_for_base)
echo $$ > "$dir/pid"
trap 'rm -f "$dir/pid"' EXIT

log() {
  echo "release $rev: $*"
}

# A revision other than the base holds its layout to the base's routed database of the same level (the sign-off
# configurations' [frozen] start), which that revision's sign-off reads
frozen_start() {
  [ "$rev" = base ] || echo "$build/$1-base/results/asap7/$1/base/6_final.odb"
}

# Before such a sign-off, wait until the base's run has ended the build stage STAGE, or is no longer running
wait_for_base() {
  local stage=$1 file=$build/release/base/$1.build pid waiting=""
  [ "$rev" = base ] && return 0
  while :; do
    case $(tail -n 1 "$file" 2>/dev/null) in
      *" done" | *" fail") return 0 ;;
    esac
    pid=$(cat "$build/release/base/pid" 2>/dev/null) || return 0
    tr '\0' ' ' < "/proc/$pid/cmdline" 2>/dev/null | grep -q "release.sh base" || return 0
    [ -n "$waiting" ] || log "waiting for the base's $stage, which the frozen check reads"
    waiting=1
    sleep "${RELEASE_POLL:-60}"
  done
}

# Run a build stage, whose failure ends the revision
build_stage() {
  local name=$1
  shift
  log "build $name: $*"
  echo "$(date -u +%FT%TZ) start" > "$dir/$name.build"
  if ! "$@" > "$dir/$name.log" 2>&1; then
    echo "$(date -u +%FT%TZ) fail" >> "$dir/$name.build"
    log "build $name FAILED, log in $dir/$name.log"
    exit 1
  fi
  echo "$(date -u +%FT%TZ) done" >> "$dir/$name.build"
}

# Key a check by the commit's tree and its inputs' checksums. A check whose key equals that of an earlier,
# finished attempt keeps that attempt's status, so that a run stopped with its session goes on from where it
# stopped. A work tree with changes never matches, apart from the figures that sign-off records.
step_key() {
  local tree
  tree=$(git rev-parse 'HEAD^{tree}')
  if [ -n "$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv')" ]; then
    tree="$tree with changes, $(date +%s%N)"
  fi
  { echo "$tree"; sha256sum "$@"; } | sha256sum | cut -c1-64
}

# Run a check (step NAME INPUT... -- COMMAND...), whose failure is recorded in NAME.status and the run goes on
step() {
  local name=$1
  shift
  local inputs=()
  while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
  done
  shift
  local key
  if ! key=$(step_key "${inputs[@]}"); then
    log "check $name FAILED: an input is missing (${inputs[*]})"
    echo 1 > "$dir/$name.status"
    rm -f "$dir/$name.key"
    status=1
    return 1
  fi
  if [ -f "$dir/$name.status" ] && [ "$(cat "$dir/$name.key" 2>/dev/null)" = "$key" ]; then
    log "check $name: inputs unchanged since $(cat "$dir/$name.end"), status $(cat "$dir/$name.status") kept"
    echo "$(date -u +%FT%TZ)" > "$dir/$name.kept"
    [ "$(cat "$dir/$name.status")" = 0 ] || status=1
    return "$(cat "$dir/$name.status")"
  fi
  rm -f "$dir/$name.status" "$dir/$name.key" "$dir/$name.kept"
  log "check $name: $*"
  date -u +%FT%TZ > "$dir/$name.start"
  "$@" > "$dir/$name.log" 2>&1
  local code=$?
  date -u +%FT%TZ > "$dir/$name.end"
  echo "$code" > "$dir/$name.status"
  echo "$key" > "$dir/$name.key"
  log "check $name: status $code, log in $dir/$name.log"
  [ "$code" = 0 ] || status=1
  return "$code"
}

# Sign off a level and record its figures in this checkout's runs/signoff.csv: the release starts from an empty
# build, on thread counts that development runs did not all use, so its routes and figures are its own and are
# not held to another run's (release_summary.py compares them with the committed records)
signoff_run() {
  local config=$1
  shift 2
  signoff run "$config" "$@" -j "$signoff_cores" --record
}

# Slice: the flow to global route, detailed route (alone), the rest of the flow, sign-off as routed
build_stage slice-grt make grt LEVEL=mud_slice REV="$rev"
build_stage slice-route flock "$lock" make route LEVEL=mud_slice REV="$rev" NUM_CORES="$route_cores"
build_stage slice-final make final LEVEL=mud_slice REV="$rev"
layout() {
  echo "$1/$2/6_final.odb $1/$2/6_final.gds"
}

# Slice engineering change where its sign-off fails, whose own sign-off then decides
variant=$rev
before=$status
wait_for_base slice-final
# shellcheck disable=SC2046
if ! step slice-signoff $(layout "$slice_results" "$rev") $(frozen_start mud_slice) -- \
    signoff_run "signoff/mud_slice$configs.toml" "mud_slice-$rev" -D variant="$rev"; then
  status=$before
  variant=${rev}_eco
  build_stage slice-eco flock "$lock" make eco LEVEL=mud_slice REV="$rev"
  # shellcheck disable=SC2046
  step slice-eco-signoff $(layout "$slice_results" "$variant") $(frozen_start mud_slice) -- \
    signoff_run "signoff/mud_slice$configs.toml" "mud_slice-$variant" -D variant="$variant"
fi
echo "$variant" > "$dir/variant"
build_stage slice-abstract make abstract LEVEL=mud_slice REV="$rev" VIEW_VARIANT="$variant"
# shellcheck disable=SC2046
step slice-check-layout $(layout "$slice_results" "$variant") -- \
  make check-layout LEVEL=mud_slice REV="$rev" ODB="$slice_results/$variant/6_final.odb"

# Top on the slice's views, signed off as routed
views=$build/mud_slice-$rev/views
slice_inputs=("$slice_results/$variant/6_final.odb" "$views"/mud_slice.lef "$views"/mud_slice_*.lib "$views"/mud_slice.gds)
build_stage top-grt make grt LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built
build_stage top-route flock "$lock" make route LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built NUM_CORES="$route_cores"
build_stage top-final make final LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built

# Top engineering change where its sign-off fails
top_variant=$rev
before=$status
wait_for_base top-final
# shellcheck disable=SC2046
if ! step top-signoff $(layout "$top_results" "$rev") $(frozen_start calicut_mud) "${slice_inputs[@]}" -- \
    signoff_run "signoff/calicut_mud$configs.toml" "calicut_mud-$rev" -D slice_signoff="mud_slice-$variant"; then
  status=$before
  top_variant=${rev}_eco
  build_stage top-eco flock "$lock" make eco LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built
  # shellcheck disable=SC2046
  step top-eco-signoff $(layout "$top_results" "$top_variant") $(frozen_start calicut_mud) "${slice_inputs[@]}" -- \
    signoff_run "signoff/calicut_mud$configs.toml" "calicut_mud-$top_variant" -D variant="$top_variant" \
    -D slice_signoff="mud_slice-$variant"
fi
echo "$top_variant" > "$dir/top_variant"

# Top checks on the signed-off layout
# shellcheck disable=SC2207
top_inputs=($(layout "$top_results" "$top_variant") "${slice_inputs[@]}")
top=(REV="$rev" TOP_VARIANT="$top_variant")
step top-check-layout "${top_inputs[@]}" -- \
  make check-layout LEVEL=calicut_mud "${top[@]}" SLICE_VIEWS=built ODB="$top_results/$top_variant/6_final.odb"
step top-bad-layout-rejected "${top_inputs[@]}" -- make bad-top-layout-rejected "${top[@]}" SLICE_VIEWS=built
step scan-shift "${top_inputs[@]}" -- make scan-shift "${top[@]}"
step scan-shift-rejected "${top_inputs[@]}" -- make scan-shift-rejected "${top[@]}"
step flat-timing "${top_inputs[@]}" -- make flat-timing "${top[@]}"
step handoff "${top_inputs[@]}" -- make handoff "${top[@]}"

log "status $status"
exit $status
