#!/usr/bin/env bash
# UPF check catches
# usage: tests/upf_check_catches.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/iocb/final/iocb.v}
work=build/upf_check_catches
rm -rf "$work"
mkdir -p "$work"
upf=constraints/iocb.upf
failures=0

# Run the check on one UPF and compare with the verdict expected
expect() {
  local verdict=$1 label=$2 file=$3
  local status=0
  UPF_CHECK_WORK=$work/$label bash scripts/upf_check.sh "$file" "$netlist" > "$work/$label.log" 2>&1 || status=$?
  if { [ "$verdict" = pass ] && [ $status -eq 0 ]; } || { [ "$verdict" = fail ] && [ $status -ne 0 ]; }; then
    echo "upf catches: $label: $verdict as expected ($(grep -m1 'FAIL ' "$work/$label.log" | sed 's/^upf check: //'))"
  else
    echo "upf catches: $label: expected $verdict, exit status $status, see $work/$label.log"
    failures=$((failures + 1))
  fi
}

# Derive one broken UPF from the real one, and stop if the edit matched nothing
broken() {
  local label=$1 edit=$2
  sed "$edit" "$upf" > "$work/$label.upf"
  if cmp -s "$upf" "$work/$label.upf"; then
    echo "upf catches: $label: the edit changed nothing"
    failures=$((failures + 1))
  fi
  echo "$work/$label.upf"
}

expect pass real "$upf"
expect fail missing_instance "$(broken missing_instance 's/-elements {u_tag}/-elements {u_tag u_tag_spare}/')"
expect fail renamed_instance "$(broken renamed_instance 's/-elements {u_tag}/-elements {u_tag_cache}/')"
expect fail missing_enable "$(broken missing_enable 's/u_iso\/clamp_open/u_iso\/clamp_hold/')"
expect fail wrong_enable "$(broken wrong_enable 's/-isolation_signal u_iso\/clamp_active/-isolation_signal u_iso\/clamp_open/')"
expect fail missing_supply "$(broken missing_supply 's/create_supply_port VDD_TAG/create_supply_port VDD_TAG2/; s/-ports VDD_TAG/-ports VDD_TAG2/')"
expect fail missing_port "$(broken missing_port 's/u_tag\/flush_done/u_tag\/flush_ready/')"
expect fail unknown_command "$(broken unknown_command 's/^upf_version 2.1/upf_version 2.1\nset_retention RET_TAG -domain PD_TAG/')"
expect fail unknown_option "$(broken unknown_option 's/-clamp_value 1/-clamp_value 1 -clamp_strength weak/')"
expect fail unbalanced_brace "$(broken unbalanced_brace 's/-elements {u_tag}/-elements {u_tag/')"
expect fail wrong_clamp_cell "$(broken wrong_clamp_cell 's/-strategy ISO_TAG_LOW -lib_cells {[^}]*}/-strategy ISO_TAG_LOW -lib_cells {AND3x1_ASAP7_75t_R}/')"
expect fail missing_file "$work/absent.upf"

if [ $failures -ne 0 ]; then
  echo "upf catches: FAILED, $failures cases"
  exit 1
fi
echo "upf catches: passed"
