#!/usr/bin/env bash
# Netlist simulation for the checks
set -euo pipefail

top=$1
shift
threads=${CHECK_THREADS:-3}

# Run the kit's cell models without their specify blocks, from X
exec poppy sim -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    --seed 1 --top "$top" "$@"
