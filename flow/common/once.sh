#!/usr/bin/env bash
# ============================================================================
# once.sh : a step of 'make signoff' kept while its inputs are unchanged
# ============================================================================
# once.sh [-k] NAME INPUT... -- COMMAND...
#
# Runs COMMAND unless build/steps/NAME holds the hash of the same command
# and of the same content of every INPUT (a file, or a folder taken whole),
# in which case it prints that the step is kept and returns the exit status
# that the step had. A fresh checkout gives every file a new date, so the
# hash is of content, never of dates. A missing input is hashed as absent.
#
# Without -k only a step that ended with status 0 is kept; a failed or
# interrupted step runs again. With -k (checks such as a sign-off run,
# whose failure is a result) the status is kept too, except a status above
# 1, which stands for a crash or a stop by a signal.
set -uo pipefail

keep_failure=0
if [ "${1:-}" = "-k" ]; then keep_failure=1; shift; fi
name=${1:?once.sh: no step name}
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
  echo "once.sh: $name: no '--' and command" >&2
  exit 2
fi
shift

root=$(cd "$(dirname "$0")/../.." && pwd)
steps=$root/build/steps
stamp=$steps/$name
mkdir -p "$steps"

hash=$( {
  printf 'command %s\n' "$*"
  for input in "${inputs[@]}"; do
    if [ -d "$input" ]; then
      find "$input" -type f -print0 | sort -z | xargs -0 -r sha256sum
    elif [ -e "$input" ]; then
      sha256sum "$input"
    else
      echo "absent $input"
    fi
  done; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(sed -n 1p "$stamp")" = "$hash" ]; then
  status=$(sed -n 2p "$stamp")
  echo "once.sh: $name kept, inputs unchanged since $(sed -n 3p "$stamp"), status $status"
  exit "$status"
fi

rm -f "$stamp"
echo "once.sh: $name starts $(date -u '+%F %T')"
"$@"
status=$?
if [ $status -eq 0 ] || { [ $keep_failure -eq 1 ] && [ $status -eq 1 ]; }; then
  printf '%s\n%s\n%s\n' "$hash" "$status" "$(date -u '+%F %T')" > "$stamp"
fi
echo "once.sh: $name ended $(date -u '+%F %T'), status $status"
exit $status
