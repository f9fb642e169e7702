#!/usr/bin/env bash
# usage: scripts/check_base.sh FOLDER SUMS
# Every file that SUMS names must be in FOLDER with that SHA-256. Exit 0 when all match.
set -euo pipefail
folder=$1
sums=$(realpath "$2")
[[ -s $sums ]] || { echo "check_base: no sums in $2"; exit 2; }
cd "$folder"
if sha256sum --check --strict "$sums"; then
    echo "BASE PASS: $(wc -l < "$sums") files match $2"
else
    echo "BASE FAIL: $folder does not match $2"
    exit 1
fi
