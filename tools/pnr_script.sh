#!/bin/sh
# One Tcl script in the layout tool: pnr_script.sh SCRIPT
set -e
[ $# -eq 1 ] || { echo "usage: $0 SCRIPT" >&2; exit 2; }
exec laypnr -exit -no_splash -threads "${PNR_THREADS:-4}" "$1"
