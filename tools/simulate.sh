#!/usr/bin/env bash
# Four-state simulation of one bench run: FILE_LIST TOP CACHE_DIR then plusargs.
files=$1
top=$2
cache=$3
shift 3
exec poppy sim -f "$files" --top "$top" --cache "$cache" --threads 1 "$@"
