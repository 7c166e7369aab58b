#!/bin/sh
# Pins that the router found shut in, as INSTANCE/PIN, from its log
grep -oE "No access point for [^ ]+/[^ ]+" "$1" | sed 's/^No access point for //; s/\.$//' | sort -u
