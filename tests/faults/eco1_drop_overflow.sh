#!/bin/sh
# Deliberate test fault for the ECO 1 level: the patched copy's irq
# register loses overflow_next again, as a mutant of ECO 1's one RTL line.
# The patched bench must then fail on the RTL.
set -e
file=build/eco1/source/rtl/kauai_status.sv
grep -q 'irq <= error_next | signal_next | overflow_next;' "$file"
sed -i 's/irq <= error_next | signal_next | overflow_next;/irq <= error_next | signal_next;/' "$file"
if grep -q 'irq <= .*overflow_next' "$file"; then
    echo "fault: overflow_next is still in the irq line of $file"
    exit 1
fi
echo "fault: overflow_next dropped from the irq line of $file"
