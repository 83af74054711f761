#!/usr/bin/env bash
# RTL file list, packages first
set -euo pipefail
cd "$(dirname "$0")/.."
ls rtl/merger_pkg.sv
ls rtl/*/*_pkg.sv 2>/dev/null | sort || true
ls rtl/common/*.sv | sort
ls rtl/*/*.sv | grep -v '_pkg\.sv$' | grep -v '^rtl/common/' | sort
