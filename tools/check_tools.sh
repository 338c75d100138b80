#!/bin/bash
# Fails unless every command that the build and CI call is on the PATH

missing=""
for tool in make signoff gatesyn laypnr poppy eqcheck verilator openroad python3 tclsh z3; do
    command -v $tool > /dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    exit 1
fi
