#!/bin/sh
# Runs a synthesis command until it writes the pinned netlist.
#
# The installed yosys does not repeat itself run to run on this design: the same RTL and script give one of a few
# netlists, which differ in their mapping, not only in names (runs/synthesis-repeatability.rst). A routed database
# is built from one of them, so a rebuild has to draw that one again. This script runs the command, compares the
# netlist's SHA-256 with the pinned one and runs the command again, up to ATTEMPTS times in all, until they match.
# It fails when no attempt matches, when the pin file names no checksum, and when the command fails or writes no
# netlist. An empty PIN_FILE takes the first netlist drawn and says so.
#
# Usage: synth_pinned.sh ATTEMPTS PIN_FILE NETLIST COMMAND [ARGUMENT ...]
#   PIN_FILE holds one line "SHA256  LABEL"; after an intended change of the RTL or of the synthesis script, write
#   the new netlist's checksum into it (sha256sum NETLIST).

if [ $# -lt 4 ]; then
  echo "synth_pinned: usage: synth_pinned.sh ATTEMPTS PIN_FILE NETLIST COMMAND [ARGUMENT ...]"
  exit 2
fi
attempts=$1
pin_file=$2
netlist=$3
shift 3

case "$attempts" in
  ''|*[!0-9]*) echo "synth_pinned: ATTEMPTS must be a positive number, not '$attempts'"; exit 2 ;;
esac
if [ "$attempts" -lt 1 ]; then
  echo "synth_pinned: ATTEMPTS must be at least 1"
  exit 2
fi

pinned=""
if [ -n "$pin_file" ]; then
  if [ ! -f "$pin_file" ]; then
    echo "synth_pinned: pin file $pin_file is missing"
    exit 1
  fi
  pinned=$(awk 'NF >= 1 && $1 !~ /^#/ { print $1; exit }' "$pin_file")
  if ! printf '%s' "$pinned" | grep -Eq '^[0-9a-f]{64}$'; then
    echo "synth_pinned: pin file $pin_file holds no SHA-256 checksum"
    exit 1
  fi
fi

attempt=1
while [ "$attempt" -le "$attempts" ]; do
  rm -f "$netlist"
  echo "synth_pinned: attempt $attempt of $attempts: $*"
  "$@" || { echo "synth_pinned: the synthesis command failed in attempt $attempt"; exit 1; }
  if [ ! -s "$netlist" ]; then
    echo "synth_pinned: attempt $attempt wrote no netlist $netlist"
    exit 1
  fi
  drawn=$(sha256sum "$netlist" | cut -d' ' -f1)
  if [ -z "$pinned" ]; then
    echo "synth_pinned: no pin given; netlist $drawn taken as drawn"
    exit 0
  fi
  if [ "$drawn" = "$pinned" ]; then
    echo "synth_pinned: attempt $attempt drew the pinned netlist $pinned"
    exit 0
  fi
  echo "synth_pinned: attempt $attempt drew netlist $drawn, not the pinned $pinned"
  attempt=$((attempt + 1))
done
echo "synth_pinned: no attempt of $attempts drew the pinned netlist $pinned ($pin_file)"
exit 1
