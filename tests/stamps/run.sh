#!/usr/bin/env bash
# Content stamps of the hand-off views, the release record and the metal change

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
exec python3 "$root/tests/stamps/check.py" "$root" "${1:-$root/build/stamps_test}"
