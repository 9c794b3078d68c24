#!/usr/bin/env bash
# Fails unless every tool that the flow and the checks call is installed.
missing=0
for tool in make tclsh gatesyn laypnr openroad eqcheck signoff poppy verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef" ]; then
    echo "missing ASAP7 platform under ${FLOW_HOME:-/opt/orfs/flow}"
    missing=1
fi
exit $missing
