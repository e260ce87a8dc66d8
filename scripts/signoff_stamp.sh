#!/usr/bin/env bash
# Step stamps of make signoff, keyed on content
#
#   signoff_stamp.sh check NAME PATH...   exit 0 when NAME's stamp holds the same inputs
#   signoff_stamp.sh write NAME RESULT    record the inputs that check read, with the result
#   signoff_stamp.sh result NAME          print the recorded result
#
# A stamp lists the SHA-256 of every file under each PATH, of the step's expanded command (written
# by make into STEP_INPUTS/NAME.command), of the tools' versions, and of the settings that reach
# the step from make's command line. The word "pending" stands for the rows of signoff/pending
# that the sign-off command reads (keys with a colon); the project's own rows are left out.
# "pending=CHECK" stands for those of them whose key names CHECK, for a run of that check alone.
# "record=NAME" stands for the rows of runs/signoff.csv that NAME's record check reads.
set -euo pipefail

stamps=${STAMPS:?STAMPS is not set}
inputs_dir=${STEP_INPUTS:?STEP_INPUTS is not set}
action=${1:?action}
name=${2:?step name}
shift 2
mkdir -p "$stamps" "$inputs_dir"

# version lines of every tool a step can run
tool_versions() {
  local tool
  for tool in "openroad -version" "yosys -V" "klayout -v" "signoff --version" "verilator --version" \
              "iverilog -V" "sta -version" "${PYTHON_EXE:-python3} --version"; do
    set -- $tool
    if command -v "$1" >/dev/null; then
      echo "$tool: $($tool 2>&1 | head -1)"
    else
      echo "$tool: missing"
    fi
  done
}

# digest lines of a step's inputs
digest() {
  local path
  local command_file=$inputs_dir/$name.command
  if [[ ! -f $command_file ]]; then
    echo "signoff_stamp: no command recorded for $name" >&2
    exit 2
  fi
  echo "$(sha256sum <"$command_file" | cut -d' ' -f1)  (command)"
  echo "$(tool_versions | sha256sum | cut -d' ' -f1)  (tools)"
  echo "$(find "$FLOW_HOME/scripts" "$FLOW_HOME/Makefile" "$FLOW_HOME/platforms/ihp-sg13g2" -type f \
    -not -name '*.pyc' -printf '%P %s\n' | sort | sha256sum | cut -d' ' -f1)  (flow files)"
  echo "$(printf '%s\n' "${STEP_SETTINGS:-}" | sha256sum | cut -d' ' -f1)  (settings)"
  for path in "$@"; do
    if [[ $path == pending ]]; then
      echo "$(grep -E '^[^[:space:]#]*:' signoff/pending 2>/dev/null | sha256sum | cut -d' ' -f1)  (pending-rows)"
    elif [[ $path == pending=* ]]; then
      check=${path#pending=}
      [[ $check =~ ^[a-z_]+$ ]] || { echo "signoff_stamp: bad check name in $path" >&2; exit 2; }
      echo "$(grep -E "^([^[:space:]#]*:)?$check(:[^[:space:]]*)?[[:space:]]" signoff/pending 2>/dev/null |
        grep -E '^[^[:space:]#]*:' | sha256sum | cut -d' ' -f1)  (pending-rows:$check)"
    elif [[ $path == record=* ]]; then
      design=${path#record=}
      [[ $design =~ ^[a-z_]+$ ]] || { echo "signoff_stamp: bad design name in $path" >&2; exit 2; }
      [[ -f runs/signoff.csv ]] || { echo "signoff_stamp: runs/signoff.csv does not exist" >&2; exit 2; }
      echo "$(grep -E "^$design," runs/signoff.csv | sha256sum | cut -d' ' -f1)  (recorded-rows:$design)"
    elif [[ -e $path ]]; then
      find "$path" -type f -not -name '*.pyc' -not -path '*/__pycache__/*' -print0 | sort -z | xargs -0 -r sha256sum
    else
      echo "signoff_stamp: input $path of $name does not exist" >&2
      exit 2
    fi
  done
}

case $action in
  check)
    digest "$@" >"$inputs_dir/$name.next"
    stamp=$stamps/$name
    if [[ ! -f $stamp ]]; then
      echo "make signoff: step $name has no stamp"
      exit 1
    fi
    if ! grep -q '^result ' "$stamp"; then
      echo "make signoff: step $name has a stamp without its inputs"
      exit 1
    fi
    changed=$(diff <(grep -v '^result ' "$stamp" | awk '{print $2 " " $1}' | sort) \
                   <(awk '{print $2 " " $1}' "$inputs_dir/$name.next" | sort) |
              awk '/^[<>]/ {print $2}' | sort -u || true)
    if [[ -n $changed ]]; then
      echo "make signoff: step $name runs again, since these inputs changed:"
      echo "$changed" | head -20 | sed 's/^/  /'
      count=$(echo "$changed" | wc -l)
      if (( count > 20 )); then
        echo "  and $((count - 20)) more"
      fi
      exit 1
    fi
    exit 0
    ;;
  write)
    result=${1:?result}
    if [[ ! -f $inputs_dir/$name.next ]]; then
      echo "signoff_stamp: step $name was not checked before its stamp is written" >&2
      exit 2
    fi
    { cat "$inputs_dir/$name.next"; echo "result $result"; } >"$inputs_dir/$name.stamp"
    mv "$inputs_dir/$name.stamp" "$stamps/$name"
    ;;
  result)
    sed -n 's/^result //p' "$stamps/$name"
    ;;
  *)
    echo "signoff_stamp: unknown action $action" >&2
    exit 2
    ;;
esac
