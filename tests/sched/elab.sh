#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" && yosys -q -p "read_slang rtl/router_pkg.sv rtl/sched/sched_ram.sv rtl/sched/sched_fifo.sv rtl/sched/sched_out_fifo.sv rtl/sched/sched_picker.sv rtl/sched/credit_scheduler.sv --top credit_scheduler"
