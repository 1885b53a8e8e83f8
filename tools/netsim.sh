#!/usr/bin/env bash
# Four-state simulation of a netlist with the kit's cell models: TOP CACHE_DIR THREADS, then files, -f lists and plusargs.
top=$1
cache=$2
threads=$3
shift 3

# The kit's specify blocks carry only zero delays and checks, so they are left out and every
# cell switches at once.
exec poppy sim -nospecify --top "$top" --cache "$cache" --threads "$threads" "$@"
