#!/bin/sh
# two-state build and run, with Verilator's options
exec poppy verilate "$@"
