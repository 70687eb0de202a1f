#!/usr/bin/env bash
# One revision of the release run (make signoff): the slice to GDS and its sign-off, the engineering change only
# where that sign-off fails, the slice's views, then the top on those views to GDS, its layout checks, scan shift,
# sign-off, flat timing and hand-off.
#
# Usage: scripts/release.sh REV
#
# A build stage that fails ends the revision. A check that fails is recorded and the run goes on. Each check is a
# step with a key: the commit's tree and the checksums of the databases that it reads. A step whose key equals
# that of an earlier, finished attempt keeps that attempt's status and is not run again, so that a run stopped
# with its session goes on from where it stopped; the summary (scripts/release_summary.py) names such steps.
# Detailed routes, which take up to 28 GB, run one at a time across both revisions (flock on ROUTE_LOCK).
set -u
cd "$(dirname "$0")/.."

rev=${1:?usage: scripts/release.sh REV}
build=${BUILD:-build}
signoff_cores=${SIGNOFF_CORES:-6}
dir=$build/release/$rev
lock=${ROUTE_LOCK:-$build/release/route.lock}
mkdir -p "$dir"
configs=$([ "$rev" = base ] || echo "_$rev")
slice_results=$build/mud_slice-$rev/results/asap7/mud_slice
top_results=$build/calicut_mud-$rev/results/asap7/calicut_mud/$rev
status=0

log() {
  echo "release $rev: $*"
}

# A build stage: its failure ends the revision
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

# The key of a check: the commit's tree (a work tree with changes never matches) and its inputs' checksums
step_key() {
  local tree
  tree=$(git rev-parse 'HEAD^{tree}')
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    tree="$tree with changes, $(date +%s%N)"
  fi
  { echo "$tree"; sha256sum "$@"; } | sha256sum | cut -c1-64
}

# A check: STEP NAME INPUT... -- COMMAND...; its status is kept in NAME.status, with the key in NAME.key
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

# Slice: the flow to global route, detailed route (alone), the rest of the flow, sign-off as routed
build_stage slice-grt make grt LEVEL=mud_slice REV="$rev"
build_stage slice-route flock "$lock" make route LEVEL=mud_slice REV="$rev"
build_stage slice-final make final LEVEL=mud_slice REV="$rev"
variant=$rev
slice_db() {
  echo "$slice_results/$1/6_final.odb $slice_results/$1/6_final.gds"
}
# shellcheck disable=SC2046
if ! step slice-signoff $(slice_db "$rev") -- \
    signoff run "signoff/mud_slice$configs.toml" -D variant="$rev" -j "$signoff_cores"; then
  variant=${rev}_eco
  status=0
  build_stage slice-eco flock "$lock" make eco LEVEL=mud_slice REV="$rev"
  # shellcheck disable=SC2046
  step slice-eco-signoff $(slice_db "$variant") -- \
    signoff run "signoff/mud_slice$configs.toml" -D variant="$variant" -j "$signoff_cores"
fi
echo "$variant" > "$dir/variant"
build_stage slice-abstract make abstract LEVEL=mud_slice REV="$rev" VIEW_VARIANT="$variant"
# shellcheck disable=SC2046
step slice-check-layout $(slice_db "$variant") -- \
  make check-layout LEVEL=mud_slice REV="$rev" ODB="$slice_results/$variant/6_final.odb"

# Top on the slice's views
views=$build/mud_slice-$rev/views
build_stage top-grt make grt LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built
build_stage top-route flock "$lock" make route LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built
build_stage top-final make final LEVEL=calicut_mud REV="$rev" SLICE_VIEWS=built
top_inputs=("$top_results/6_final.odb" "$top_results/6_final.gds" "$slice_results/$variant/6_final.odb"
  "$views"/mud_slice.lef "$views"/mud_slice_*.lib "$views"/mud_slice.gds)
step top-check-layout "${top_inputs[@]}" -- \
  make check-layout LEVEL=calicut_mud REV="$rev" ODB="$top_results/6_final.odb"
step top-bad-layout-rejected "${top_inputs[@]}" -- make bad-top-layout-rejected REV="$rev"
step scan-shift "${top_inputs[@]}" -- make scan-shift REV="$rev"
step scan-shift-rejected "${top_inputs[@]}" -- make scan-shift-rejected REV="$rev"
step top-signoff "${top_inputs[@]}" -- \
  signoff run "signoff/calicut_mud$configs.toml" -D slice_signoff="mud_slice-$variant" -j "$signoff_cores"
step flat-timing "${top_inputs[@]}" -- make flat-timing REV="$rev"
step handoff "${top_inputs[@]}" -- make handoff REV="$rev"

log "status $status"
exit $status
