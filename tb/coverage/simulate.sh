#!/bin/bash
# Stands in for the testbench in run_cases.sh, so that every case writes its
# own coverage file instead of all of them sharing coverage.dat.
case_file=${1#+case=}
name=$(basename "$case_file" .case)

if [[ ! -x ${COVERAGE_BINARY:-} || ! -d ${COVERAGE_DATA:-} ]]; then
  echo "cannot run: COVERAGE_BINARY or COVERAGE_DATA not set up"
  exit 127
fi

exec "$COVERAGE_BINARY" "$@" "+verilator+coverage+file+$COVERAGE_DATA/$name.dat"
