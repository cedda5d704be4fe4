#!/usr/bin/env bash
# usage: netlist_smoke.sh NETLIST.json BUILD_DIR
exec bash "$(dirname "$0")/../netlist/run.sh" "$@"
