#!/bin/sh
# Stand-in check: prints its arguments after the first as lines, then exits with the first
code=$1
shift
for line in "$@"; do
  echo "$line"
done
exit "$code"
