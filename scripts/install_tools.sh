#!/usr/bin/env bash
# Tools that the build and the checks call. The EDA tools come with the machine image;
# Debian packages are installed when missing.
set -euo pipefail

missing=0
for tool in yosys yosys-abc openroad verilator iverilog klayout signoff python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done

packages=()
python3 -c "import numpy" 2>/dev/null || packages+=(python3-numpy)
command -v gzip >/dev/null 2>&1 || packages+=(gzip)
command -v sha256sum >/dev/null 2>&1 || packages+=(coreutils)
command -v patch >/dev/null 2>&1 || packages+=(patch)

if [ ${#packages[@]} -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

test "$missing" -eq 0
