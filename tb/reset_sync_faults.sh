#!/usr/bin/env bash
# Usage: reset_sync_faults.sh RTL FOLDER
# Writes faulty copies of the reset synchronizer into FOLDER and prints one
# line per copy: its name and the check of reset_sync_tb that must fail on it.
set -euo pipefail
rtl=$1
folder=$2
mkdir -p "$folder"

fault() {
  local name=$1 check=$2 edit=$3
  sed -e "$edit" "$rtl" > "$folder/$name.sv"
  if cmp -s "$rtl" "$folder/$name.sv"; then
    echo "reset_sync_faults: the edit of $name no longer matches $rtl" >&2
    exit 1
  fi
  echo "$name $check"
}

# Output taken straight from the input
fault input_only a 's/\.B (release_n)/.B (1'"'"'b1)/'

# Released by the first flop, one edge early
fault one_stage b 's/assign release_n = stage\[1\]/assign release_n = stage[0]/'

# The module before the release gate: the flops alone drive the output
fault no_gate c 's/\.A (rst_in_n)/.A (1'"'"'b1)/'

# The second flop shifts itself, so it never sets after a clear
fault stuck_low d 's/stage <= {stage\[0\], 1'"'"'b1}/stage <= {stage[1], 1'"'"'b1}/'
