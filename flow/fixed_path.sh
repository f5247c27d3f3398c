#!/bin/bash
# Run one flow command at a fixed path with a fixed environment (runs/repeat.rst).
#
# OpenROAD's repair_design gives a result that follows the process's memory layout.
# Tcl keeps every file name that a script opens in its normalised, absolute form, so the
# checkout's path changes that layout, and so does the environment, which Tcl copies
# into its env array. Here the checkout is bound at /run/mythen-flow in a private mount
# namespace, and the command sees only the variables listed below, so that a stage run
# on one thread gives the same database from any checkout.
#
# Usage: [NAME=value ...] flow/fixed_path.sh command [argument ...]
set -euo pipefail

fixed=/run/mythen-flow
keep="PATH FLOW_HOME PDK_ROOT PDK PYTHON_EXE BLOCK NUM_THREADS STAGE VIEW VIEW_SOURCE"
variables=(HOME=/nonexistent LANG=C TMPDIR=/tmp)
for name in $keep; do
  if [ -n "${!name+x}" ]; then
    variables+=("$name=${!name}")
  fi
done

mkdir -p "$fixed"
if unshare -m --propagation private -- true 2>/dev/null; then
  exec unshare -m --propagation private -- \
    sh -c 'mount --bind "$1" "$2" && cd "$2" && shift 2 && exec env -i "$@"' \
    fixed_path "$PWD" "$fixed" "${variables[@]}" "$@"
fi
echo "fixed_path: no private mount namespace here, so the command runs in $PWD and its result can differ between checkouts" >&2
exec env -i "${variables[@]}" "$@"
