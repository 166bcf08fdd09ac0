#!/usr/bin/env bash
# Tools for continuous integration
set -u

# Install the Debian packages that the steps call, where they are missing
packages=()
command -v make > /dev/null || packages+=(make)
command -v python3 > /dev/null || packages+=(python3)
command -v sha256sum > /dev/null || packages+=(coreutils)
if [ ${#packages[@]} -gt 0 ]; then
    echo "install: ${packages[*]}"
    apt-get update -q && apt-get install -y -q "${packages[@]}" || exit 1
fi

# Check the tools that come with the machine
missing=0
for tool in signoff verilator make python3 openroad sta; do
    if command -v "$tool" > /dev/null; then
        echo "install: $tool at $(command -v "$tool")"
    else
        echo "install: $tool is missing"
        missing=1
    fi
done
make -s tools-check || missing=1
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "install: the IHP SG13G2 kit is missing"; missing=1; }
exit $missing
