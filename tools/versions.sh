#!/usr/bin/env bash
# Versions of every tool that a build or a sign-off run uses, one line each,
# in the order of tools/versions.txt. A tool that is missing or prints no
# version fails the script.
set -u
status=0
echo "# written by tools/versions.sh (make tool-versions-record)"
line() {
  local name=$1
  shift
  local text
  if ! text=$("$@" 2>&1 | grep -m1 -v "^\s*$" | sed "s/\s*$//"); then
    echo "$name: MISSING"
    status=1
    return
  fi
  [ -n "$text" ] || { echo "$name: NO VERSION"; status=1; return; }
  echo "$name: $text"
}
line gatesyn gatesyn --version
line laypnr laypnr -version
line poppy poppy --version
line eqcheck eqcheck --version
line signoff signoff --version
line yosys yosys -V
line openroad openroad -version
line verilator verilator --version
line klayout klayout -v
line python3 python3 --version
exit $status
