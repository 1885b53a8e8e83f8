#!/bin/sh
# Plants a deliberate test bug in the patched copy of the slave that the change's design names.
# The copy is patched from inside its folder, since patch does not follow the build link.
set -e
root=$(pwd)
cd build/eco/top_bus_error
patch -p1 --no-backup-if-mismatch < "$root/tests/faults/$1.patch"
