#!/usr/bin/env bash
# Rebuilds a released commit from its own files and runs its make signoff (or the target given) there.
# usage: scripts/rebuild_release.sh COMMIT DIR [TARGET]
# The commit is cloned from this repository into DIR/COMMIT, and its make runs in a clean environment
# with an empty home folder, so that nothing of this checkout's make, build or settings reaches it.
# The log is DIR/COMMIT.log and the exit status DIR/COMMIT.status.
set -uo pipefail
cd "$(dirname "$0")/.."

commit=${1:?give the commit}
dir=${2:?give the folder}
target=${3:-signoff}
full=$(git rev-parse --verify --quiet "$commit^{commit}") || { echo "no such commit: $commit"; exit 1; }

mkdir -p "$dir"
checkout="$dir/$commit"
rm -rf "$checkout" "$dir/$commit.log" "$dir/$commit.status"
git clone -q --no-checkout . "$checkout" || exit 1
git -C "$checkout" checkout -q --detach "$full" || exit 1
mkdir -p "$checkout/build"

home=$(mktemp -d)
keep=()
for name in PATH PDK PDK_ROOT FLOW_HOME PYTHON_EXE LANG TERM; do
    [ -n "${!name:-}" ] && keep+=("$name=${!name}")
done
echo "rebuilding $commit ($full) in $checkout: make $target"
start=$SECONDS
(cd "$checkout" && env -i "${keep[@]}" HOME="$home" TMPDIR=/tmp make "$target") > "$dir/$commit.log" 2>&1
status=$?
echo "$status $((SECONDS - start))" > "$dir/$commit.status"
tail -n 12 "$dir/$commit.log"
echo "make $target of $commit: exit $status after $((SECONDS - start)) s"
exit $status
