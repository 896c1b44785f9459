#!/bin/bash
# every command that make test calls must be on PATH
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys sby yosys-abc yices-smt2 z3; do
    command -v "$command" >/dev/null || { echo "missing tool: $command"; status=1; }
done
exit $status
