#!/bin/sh
# Refuses an ECO start database whose content is not release 1.0's routed top.
# Usage: eco/check_start.sh DATABASE
set -eu
database=$1
recorded=$(cut -d' ' -f1 eco/release_1_0.sha256)
if [ ! -f "$database" ]; then
    echo "FAIL ECO start: $database is missing"
    exit 1
fi
actual=$(sha256sum < "$database" | cut -d' ' -f1)
if [ "$actual" != "$recorded" ]; then
    echo "FAIL ECO start: $database is not release 1.0's routed top (sha256 $actual, release $recorded)"
    exit 1
fi
echo "ECO start: $database is release 1.0's routed top (sha256 $actual)"
