#!/bin/bash
# Tool installation and check
set -euo pipefail

# Install the Debian packages that the scripts use
packages="make python3 python3-numpy"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done
if [ -n "$missing" ]; then
    echo "install_tools: installing$missing"
    apt-get update -qq
    apt-get install -y -qq $missing
fi

# Check the EDA tools that the machine provides
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool at $(command -v "$tool")"
    else
        echo "install_tools: $tool not found"
        status=1
    fi
done

# Check the flow scripts and the kit
for path in "${FLOW_HOME:-/opt/orfs/flow}/Makefile" "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/config.mk"; do
    if [ -f "$path" ]; then
        echo "install_tools: found $path"
    else
        echo "install_tools: missing $path"
        status=1
    fi
done

# Check that the model's Python has numpy
if python3 -c "import numpy" 2>/dev/null; then
    echo "install_tools: python3 has numpy"
else
    echo "install_tools: python3 lacks numpy"
    status=1
fi

exit $status
