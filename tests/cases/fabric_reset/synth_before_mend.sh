#!/bin/bash
set -euo pipefail
if [ $# -ne 1 ]; then
  echo "usage: tests/cases/fabric_reset/synth_before_mend.sh OUT_DIR, from the repository root" >&2
  exit 2
fi
out_dir=$(realpath -m "$1")
commit=74a9620
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# The RTL before the mend, where the configuration write enable took hresetn from the pin,
# synthesized by the flow's own script into OUT_DIR/flow/1_synth.v. It runs again only when
# the synthesis scripts change.
mkdir -p "$out_dir"
stamp=$out_dir/synth.stamp
{ echo "$commit"; sha256sum flow/synth.tcl flow/setup.tcl; } > "$stamp.new"
if [ -f "$out_dir/flow/1_synth.v" ] && cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  echo "before mend: $out_dir/flow/1_synth.v is up to date"
  exit 0
fi
rm -rf "$out_dir/rtl" "$out_dir/flow/1_synth.v"
mkdir -p "$out_dir/flow/lib"

# SOURCES
if ! git rev-parse --verify -q "$commit^{commit}" > /dev/null; then
  echo "before mend: commit $commit is not in this clone" >&2
  exit 1
fi
git archive "$commit" rtl | tar -x -C "$out_dir"
grep -q "config_write = write_phase & hresetn" "$out_dir/rtl/register_file.v"

# LIBERTY
# Yosys reads no gzip, so the slow corner's cell Liberty is unpacked as the flow does.
for file in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_2*.lib.gz; do
  target=$out_dir/flow/lib/$(basename "$file" .gz)
  [ -f "$target" ] || gunzip -c "$file" > "$target"
done

# SYNTHESIS
RTL_FILES="$(ls "$out_dir"/rtl/*.v | tr '\n' ' ')" FLOW_BUILD=$out_dir/flow FLOW_HOME=$flow_home \
  /usr/bin/time -f "before mend synthesis: %e s wall, %M kB peak" \
  yosys -c flow/synth.tcl > "$out_dir/synth.log" 2>&1 || { tail -n 20 "$out_dir/synth.log"; exit 1; }
tail -n 1 "$out_dir/synth.log"
mv "$stamp.new" "$stamp"
