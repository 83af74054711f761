#!/usr/bin/env bash
# Tools of the release run
set -uo pipefail

# Debian packages that the build host may lack, and the command that shows each one
packages=(make:make g++:g++ gcc:cc binutils:ar coreutils:timeout python3:python3 python3-docutils:docutils rumur:rumur)

# Tools built from source, which no package of the build host provides
built=(yosys yosys-config nextpnr-ecp5 ecppack ecpunpack verilator verilator_coverage iverilog vvp)

have() {
  case $1 in
    docutils) python3 -c "import docutils" > /dev/null 2>&1 ;;
    *) command -v "$1" > /dev/null ;;
  esac
}

missing_packages() {
  local entry
  for entry in "${packages[@]}"; do
    have "${entry#*:}" || echo "${entry%%:*}"
  done
}

# Install the missing packages where apt-get and root are at hand
mapfile -t absent < <(missing_packages)
if [ "${#absent[@]}" -gt 0 ]; then
  if command -v apt-get > /dev/null && [ "$(id -u)" = 0 ]; then
    echo "release_tools: installing ${absent[*]}"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -qq && apt-get install -y -qq "${absent[@]}" > /dev/null \
      || echo "release_tools: apt-get could not install ${absent[*]}"
  else
    echo "release_tools: cannot install ${absent[*]} without apt-get as root"
  fi
fi

# Check every tool, then the features that the flow relies on
missing=()
for entry in "${packages[@]}"; do
  have "${entry#*:}" || missing+=("${entry#*:} (package ${entry%%:*})")
done
for tool in "${built[@]}"; do
  have "$tool" || missing+=("$tool")
done
if have yosys && ! yosys -q -p "help read_slang" > /dev/null 2>&1; then
  missing+=("read_slang in yosys")
fi
if have cc && ! echo 'int main(void) { return 0; }' | cc -O2 -mcx16 -x c -o /dev/null - > /dev/null 2>&1; then
  missing+=("cc -mcx16")
fi

if [ "${#missing[@]}" -gt 0 ]; then
  printf 'release_tools: missing %s\n' "${missing[@]}"
  echo "release_tools: FAIL, ${#missing[@]} missing, the release run does not start"
  exit 1
fi
echo "release_tools: every tool of the release run is present"
