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
# So do full sign-off runs: two slices' sign-offs started together reached their routing checks together, and the
# kernel's out-of-memory killer stopped one of them
signoff_lock=${SIGNOFF_LOCK:-$build/release/signoff.lock}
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

# Wait until the base's run has ended its build stage STAGE, or is no longer running (wait_for_base STAGE WHY)
wait_for_base() {
  local stage=$1 why=$2 file=$build/release/base/$1.build pid waiting=""
  [ "$rev" = base ] && return 0
  while :; do
    case $(tail -n 1 "$file" 2>/dev/null) in
      *" done" | *" fail") return 0 ;;
    esac
    pid=$(cat "$build/release/base/pid" 2>/dev/null) || return 0
    tr '\0' ' ' < "/proc/$pid/cmdline" 2>/dev/null | grep -q "release.sh base" || return 0
    [ -n "$waiting" ] || log "waiting for the base's $stage, $why"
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
  rm -f "$dir/$name.status" "$dir/$name.key" "$dir/$name.kept" "$dir/$name.unjudged"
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

# Sign off a level under the release bars (--release), under which an open item fails and the run's main figures
# must lie within 2% of the committed runs/signoff.csv (sign-off's record check; a slack within 2% of the period).
# Sign-off refuses --record with --release, so a release records nothing: a change that moves the figures is
# recorded by a development run of its own and committed before the release.
signoff_run() {
  local config=$1
  shift 2
  flock "$signoff_lock" signoff run "$config" "$@" -j "$signoff_cores" --release
}

# A sign-off run that failed because a check could not run (status "error" in its report, such as a tool that the
# kernel stopped for memory), or that left no report, has judged nothing: the revision ends without the engineering
# change, and the step is not kept, so that the release started again runs it again (judged NAME OUT)
judged() {
  local name=$1 out=$2 errors
  # shellcheck disable=SC2016
  if errors=$(python3 -c 'import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
print(" ".join(sorted(name for name, check in checks.items() if check["status"] == "error")))' "$out/report.json") &&
      [ -z "$errors" ]; then
    return 0
  fi
  rm -f "$dir/$name.key"
  echo "${errors:-no report in $out}" > "$dir/$name.unjudged"
  log "check $name judged nothing: ${errors:-no report in $out}; the revision ends here, run the release again"
  exit 1
}

# Slice: the flow to global route, detailed route (alone), the rest of the flow, sign-off as routed
build_stage slice-grt make grt LEVEL=mud_slice REV="$rev"
# The base's slice routes first, so that a run started again finds the base's finished route at once rather than
# waiting hours for the lock behind the other revision's route
wait_for_base slice-route "which routes first"
build_stage slice-route flock "$lock" make route LEVEL=mud_slice REV="$rev" NUM_CORES="$route_cores"
build_stage slice-final make final LEVEL=mud_slice REV="$rev"
layout() {
  echo "$1/$2/6_final.odb $1/$2/6_final.gds"
}

# Sign off a level as routed, with its engineering change where its timing or its sign-off fails, whose own
# sign-off then decides (sign_off_level PREFIX LEVEL RESULTS, with the arrays defines, inputs and make_args; it
# sets chosen to the variant that was signed off). The timing, which decides the change, is judged first in a run
# of its own (a few minutes), so that a level that needs the change does not first wait hours for drc. At the top,
# the clock at the slice boundary and the registers' clock spread (make check-clock) decide it too, since the
# change also mends the spread.
timing_checks=parasitics,slack,electrical,clocks
sign_off_level() {
  local prefix=$1 level=$2 results=$3
  local config=signoff/$level$configs.toml before=$status eco_dir=""
  chosen=$rev
  # shellcheck disable=SC2046
  if ! step "$prefix-timing" $(layout "$results" "$rev") "${inputs[@]}" -- \
      signoff run "$config" -D variant="$rev" "${defines[@]}" --only "$timing_checks" \
      --out "$build/signoff/$level-$rev-timing" -j "$signoff_cores"; then
    judged "$prefix-timing" "$build/signoff/$level-$rev-timing"
    eco_dir=$build/signoff/$level-$rev-timing
  elif [ "$level" = calicut_mud ] && ! step "$prefix-clock" $(layout "$results" "$rev") "${inputs[@]}" -- \
      make check-clock LEVEL="$level" REV="$rev" "${make_args[@]}" ODB="$results/$rev/6_final.odb"; then
    eco_dir=$build/signoff/$level-$rev-timing
  else
    wait_for_base "$prefix-final" "which the frozen check reads"
    # shellcheck disable=SC2046
    if ! step "$prefix-signoff" $(layout "$results" "$rev") $(frozen_start "$level") "${inputs[@]}" -- \
        signoff_run "$config" "$level-$rev" -D variant="$rev" "${defines[@]}"; then
      judged "$prefix-signoff" "$build/signoff/$level-$rev"
      eco_dir=$build/signoff/$level-$rev
    fi
  fi
  [ -n "$eco_dir" ] || return 0
  status=$before
  chosen=${rev}_eco
  build_stage "$prefix-eco" flock "$lock" make eco LEVEL="$level" REV="$rev" ECO_SIGNOFF_DIR="$eco_dir" \
    "${make_args[@]}"
  wait_for_base "$prefix-final" "which the frozen check reads"
  # shellcheck disable=SC2046
  step "$prefix-eco-signoff" $(layout "$results" "$chosen") $(frozen_start "$level") "${inputs[@]}" -- \
    signoff_run "$config" "$level-$chosen" -D variant="$chosen" "${defines[@]}" ||
    judged "$prefix-eco-signoff" "$build/signoff/$level-$chosen"
}

defines=()
inputs=()
make_args=()
sign_off_level slice mud_slice "$slice_results"
variant=$chosen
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

# Top engineering change where its timing or its sign-off fails
defines=(-D slice_signoff="mud_slice-$variant")
inputs=("${slice_inputs[@]}")
make_args=(SLICE_VIEWS=built)
sign_off_level top calicut_mud "$top_results"
top_variant=$chosen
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
