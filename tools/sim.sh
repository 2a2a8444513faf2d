#!/bin/sh
# four-state simulation of a file list; exits non-zero on $error or a failed assertion
exec poppy sim "$@"
