#!/bin/bash
# Makes sure that the commands named on the command line are on the PATH.
# Each is one that the machine's image may lack and that one of Debian's
# packages gives. A missing one is installed with apt-get when this runs as
# root or may run sudo without a password; otherwise, or when the install
# fails, the script names the packages and exits 1.
#
#   tools/packages.sh COMMAND...

set -u

# command, and the Debian package that gives it
package_of() {
    case $1 in
    rumur) echo rumur ;;     # the protocol models' checker
    cc) echo gcc ;;          # compiles the checker that rumur writes
    z3) echo z3 ;;           # the ECO's register comparison
    *) return 1 ;;
    esac
}

missing=""
packages=""
for tool in "$@"; do
    if ! package=$(package_of "$tool"); then
        echo "FAIL: no Debian package is known for the command '$tool'"
        exit 1
    fi
    if ! command -v "$tool" > /dev/null 2>&1; then
        missing="$missing $tool"
        packages="$packages $package"
    fi
done
if [ -z "$missing" ]; then
    echo "on the PATH: $*"
    exit 0
fi

if [ "$(id -u)" = 0 ]; then
    as_root=""
elif command -v sudo > /dev/null 2>&1 && sudo -n true 2> /dev/null; then
    as_root="sudo -n"
else
    echo "FAIL: not on the PATH:$missing; this user can't install packages," \
        "so install the Debian packages$packages (apt-get install$packages)"
    exit 1
fi

echo "not on the PATH:$missing; installing the Debian packages$packages"
if ! $as_root apt-get update -qq || ! $as_root env DEBIAN_FRONTEND=noninteractive \
        apt-get install -y -qq --no-install-recommends $packages > /dev/null; then
    echo "FAIL: apt-get could not install$packages"
    exit 1
fi
for tool in $missing; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL: '$tool' is still not on the PATH after installing$packages"
        exit 1
    fi
done
echo "installed$packages; on the PATH: $*"
