#!/usr/bin/env bash
# Run a flow stage when its inputs' content has changed
#
# stage.sh STAMP [-o OUTPUT]... INPUT... -- COMMAND...
# The stamp holds a hash of the inputs, the tool versions, the command and, for a stage whose
# thread count the Makefile pins, that count (STAGE_THREADS). The command runs when the hash
# differs, the stamp or an output is missing, and the stamp is written only when the command
# succeeds. File dates are not used because build/ outlives the checkout, and a SPEF input is
# hashed without its *DATE line, which changes on every writing.
# STAGE_DRY_RUN=1 reports whether the stage would run, and runs nothing.

set -euo pipefail

stamp=$1
shift
inputs=()
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "-o" ]; then
    outputs+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
[ "${1:-}" = "--" ] || { echo "stage.sh: missing -- before the command" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "stage.sh: missing input $input" >&2; exit 1; }
done

# Digest each input, and each SPEF input once more without its date
tools="$(openroad -version 2>/dev/null | head -1)
$(yosys -V 2>/dev/null)"
raw=()
dateless=()
for input in "${inputs[@]}"; do
  digest=$(sha256sum < "$input")
  raw+=("$digest")
  case "$input" in
    *.spef) dateless+=("$(grep -v '^\*DATE' "$input" | sha256sum)") ;;
    *) dateless+=("$digest") ;;
  esac
done

# Hash the stage: FORM is earlier (stamps written before dates and threads were left out and
# counted) or current
stage_hash() {
  local form=$1 index
  {
    printf '%s\n' "$command"
    printf '%s\n' "$tools"
    if [ "$form" = current ]; then
      printf 'stamp form 2, threads %s\n' "${STAGE_THREADS:-unpinned}"
    fi
    for index in "${!inputs[@]}"; do
      printf '%s ' "$(basename "${inputs[$index]}")"
      if [ "$form" = current ]; then
        printf '%s\n' "${dateless[$index]}"
      else
        printf '%s\n' "${raw[$index]}"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}
command="$*"
hash=$(stage_hash current)

name=$(basename "$stamp" .stamp)
complete=1
for output in "${outputs[@]}"; do
  [ -f "$output" ] || complete=0
done
stamped=""
if [ $complete = 1 ] && [ -f "$stamp" ]; then
  stamped=$(cat "$stamp")
fi
if [ -n "$stamped" ] && [ "$stamped" = "$hash" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

# Accept a stamp of the earlier form once, and write it in the current form
if [ -n "$stamped" ] && [ "$stamped" = "$(stage_hash earlier)" ]; then
  if [ "${STAGE_DRY_RUN:-0}" = 1 ]; then
    echo "$name: inputs unchanged, kept (stamp of the earlier form)"
    exit 0
  fi
  echo "$hash" > "$stamp"
  echo "$name: inputs unchanged, kept (stamp of the earlier form, written again)"
  exit 0
fi

if [ "${STAGE_DRY_RUN:-0}" = 1 ]; then
  echo "$name: would run"
  exit 0
fi

echo "$name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
for output in "${outputs[@]}"; do
  [ -f "$output" ] || { echo "$name: $output was not written" >&2; exit 1; }
done
echo "$hash" > "$stamp"
echo "$name: done"
