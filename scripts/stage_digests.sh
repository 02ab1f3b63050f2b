#!/bin/bash
# Digests of the stages that one level's build saved. A database is listed by eco/start_listing.tcl
# (cells, nets, wires), and a text file is taken whole but for the date line of a SPEF or of an
# SDC from write_sdc. Writes OUT_FOLDER/digests.txt, one line a name and part: NAME PART LINES SHA-256.
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL_FOLDER OUT_FOLDER NAME..." >&2
  exit 2
fi
level=$1
out=$2
shift 2
mkdir -p "$out"
jobs=${DIGEST_JOBS:-4}

for name in "$@"; do
  case $name in
    *.*) test -f "$level/$name" || { echo "stage_digests: $level/$name is missing" >&2; exit 1; } ;;
    *) test -f "$level/$name.odb" || { echo "stage_digests: $level/$name.odb is missing" >&2; exit 1; } ;;
  esac
done

# Listings of the databases, DIGEST_JOBS at a time, each in a session of one thread
list_one() {
  local level=$1 out=$2 name=$3
  mkdir -p "$out/$name"
  if ! START_DATABASE=$level/$name.odb START_LISTING=$out/$name \
      openroad -no_init -threads 1 -exit eco/start_listing.tcl > "$out/$name/listing.log" 2>&1; then
    echo "stage_digests: the listing of $level/$name.odb failed" >&2
    tail -5 "$out/$name/listing.log" >&2
    return 1
  fi
  grep -q '^listed ' "$out/$name/listing.log" || { echo "stage_digests: no listing of $name" >&2; return 1; }
}
export -f list_one
printf '%s\n' "$@" | { grep -v '\.' || true; } | xargs -r -P "$jobs" -I{} bash -c 'list_one "$0" "$1" {}' "$level" "$out"

{
  for name in "$@"; do
    case $name in
      *.spef)
        echo "$name text $(grep -vc '^\*DATE ' "$level/$name") $(grep -v '^\*DATE ' "$level/$name" | sha256sum | cut -d' ' -f1)" ;;
      *.sdc)
        echo "$name text $(sed 3d "$level/$name" | wc -l) $(sed 3d "$level/$name" | sha256sum | cut -d' ' -f1)" ;;
      *.*)
        echo "$name text $(wc -l < "$level/$name") $(sha256sum < "$level/$name" | cut -d' ' -f1)" ;;
      *)
        for part in cells nets wires; do
          test -f "$out/$name/$part.txt" || { echo "stage_digests: $out/$name/$part.txt is missing" >&2; exit 1; }
          echo "$name $part $(wc -l < "$out/$name/$part.txt") $(sha256sum < "$out/$name/$part.txt" | cut -d' ' -f1)"
        done ;;
    esac
  done
} > "$out/digests.txt"
echo "stage_digests: $# names of $level listed in $out/digests.txt"
