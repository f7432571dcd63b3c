#!/usr/bin/env bash
# usage: stage_needed.sh check|record STAMP OUTPUT... -- INPUT...
# check prints needed or unchanged, and any other end is an error.
# STAGE_SETTINGS is hashed with the input files, so that a changed variable
# such as the thread count or a tool version also redoes the stage.
set -euo pipefail

action=$1
stamp=$2
shift 2

outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage_needed.sh: no -- before the inputs" >&2
  exit 2
fi
shift

digest() {
  {
    printf 'settings %s\n' "${STAGE_SETTINGS:-}"
    for input in "$@"; do
      if [ -d "$input" ]; then
        echo "stage_needed.sh: $input is a folder, name its files" >&2
        exit 2
      fi
      if [ ! -f "$input" ]; then
        echo "stage_needed.sh: input $input does not exist" >&2
        exit 2
      fi
      printf 'file %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
}

current=$(digest "$@")

case $action in
  check)
    for output in "${outputs[@]}"; do
      if [ ! -e "$output" ]; then
        echo "$stamp: $output is missing" >&2
        echo needed
        exit 0
      fi
    done
    if [ ! -f "$stamp" ]; then
      echo "$stamp: no good run recorded" >&2
      echo needed
    elif [ "$(cat "$stamp")" != "$current" ]; then
      echo "$stamp: inputs changed" >&2
      echo needed
    else
      echo unchanged
    fi
    ;;
  record)
    for output in "${outputs[@]}"; do
      if [ ! -e "$output" ]; then
        echo "stage_needed.sh: $output was not written" >&2
        exit 2
      fi
    done
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$current" > "$stamp"
    ;;
  *)
    echo "stage_needed.sh: unknown action $action" >&2
    exit 2
    ;;
esac
