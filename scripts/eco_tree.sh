#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
usage="usage: $0 VERSION DEST [PATCH]"
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
version=$1
dest=$2
patch_file=${3:-eco/release_$version/rtl.patch}

fail() {
  echo "ECO TREE FAIL release $version: $*"
  exit 1
}

[ -s "$patch_file" ] || fail "missing $patch_file"
for tool in git patch tar; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -n "$dest" ] || fail "empty destination"

# DESTINATION
# The copy is emptied first, so it must not hold the checkout itself.
mkdir -p "$dest"
root=$(pwd)
dest_path=$(cd "$dest" && pwd)
above=$dest_path
[ "$above" != / ] || above=
case "$root/" in
  "$above"/*) fail "$dest holds the checkout" ;;
esac
rm -rf "$dest_path"
mkdir -p "$dest_path"

# TRACKED FILES
files=$(git ls-files | wc -l) || fail "git cannot list the tracked files here"
[ "$files" -gt 0 ] || fail "git lists no tracked files here"
git ls-files -z | tar -c --null -T - | tar -x -C "$dest_path" \
  || fail "cannot copy the tracked files to $dest"

# PATCH
# Fuzz is off, so that a hunk whose context has changed in the checkout is
# rejected rather than placed by a guess. A hunk found a few lines away from
# its place still applies. A copy that the patch left half done is removed,
# so that nothing judges it.
if ! output=$(patch -p1 -d "$dest_path" --batch --forward --fuzz=0 \
    --no-backup-if-mismatch --reject-file=- < "$patch_file" 2>&1); then
  echo "$output"
  rm -rf "$dest_path"
  fail "$patch_file does not apply to this checkout"
fi
echo "$output"
patched=$(grep -c '^patching file' <<< "$output" || true)
[ "$patched" -gt 0 ] || fail "$patch_file changes no file"

# BUILD FOLDER
mkdir -p "$dest_path/../build"
ln -sfn ../build "$dest_path/build"

echo "release $version: $files tracked files in $dest, $patched patched by $patch_file, build in $(dirname "$dest")/build"
