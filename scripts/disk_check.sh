#!/usr/bin/env bash
# Free-space check ahead of the CI run
# The three revisions' flows leave about 13 GB in the build folder (CI run on
# a clean clone, see the README). The check fails when the build folder's
# file system has less free space than NCM_MIN_FREE_GB (default 30), or when
# the free space can't be read, so that a full disk stops the run at its
# start with one clear line instead of failing steps part-way through.
set -uo pipefail

folder=${1:-build}
need_gb=${NCM_MIN_FREE_GB:-30}

if ! [[ $need_gb =~ ^[0-9]+$ ]]; then
  echo "disk: FAIL: NCM_MIN_FREE_GB='$need_gb' is not a whole number of GB"
  exit 1
fi
mkdir -p "$folder" || { echo "disk: FAIL: can't create $folder"; exit 1; }
line=$(df -Pk "$folder" 2>/dev/null | awk 'NR == 2 { print $4 }')
if ! [[ $line =~ ^[0-9]+$ ]]; then
  echo "disk: FAIL: can't read the free space of $folder from df"
  exit 1
fi
free_gb=$((line / 1024 / 1024))
if [ "$free_gb" -lt "$need_gb" ]; then
  echo "disk: FAIL: $free_gb GB free under $folder, the run needs $need_gb GB"
  exit 1
fi
echo "disk: PASS: $free_gb GB free under $folder, the run needs $need_gb GB"
