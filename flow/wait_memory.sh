#!/usr/bin/env bash
# free memory, waited for up to an hour
set -euo pipefail
need_kb=$(( $1 * 1024 * 1024 ))
for minute in $(seq 0 60); do
    available_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
    if [ -z "$available_kb" ]; then
        echo "memory: no MemAvailable in /proc/meminfo" >&2
        exit 1
    fi
    if [ "$available_kb" -ge "$need_kb" ]; then
        echo "memory: $((available_kb / 1024 / 1024)) GB available, $1 GB needed"
        exit 0
    fi
    echo "memory: $((available_kb / 1024 / 1024)) GB available, waiting for $1 GB"
    sleep 60
done
echo "memory: $1 GB not available within an hour" >&2
exit 1
