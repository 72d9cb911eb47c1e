#!/usr/bin/env bash
# usage: install_packages.sh PACKAGE...
# Installs the Debian packages of the list that are missing, so that CI and
# the release run begin on a machine that has only its image. The tools of
# the image (Verilator, Yosys, nextpnr-ecp5, ecppack, Icarus Verilog) are
# checked by the targets that use them, not installed here.
set -euo pipefail
missing=()
for package in "$@"; do
  dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_packages: installing ${missing[*]}"
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi
for package in "$@"; do
  dpkg -s "$package" > /dev/null 2>&1 || { echo "install_packages: FAIL $package is not installed" >&2; exit 1; }
done
