#!/usr/bin/env bash
# usage: tb/phy_address_check.sh BINARY CASE_DIR WORK_DIR [ADDRESS]
# Runs a readout case with the PHY model at an address that the case's ETH_CONTROL never
# names. The PHY then answers no link-status read, so the case must fail with no packet sent.
set -uo pipefail

binary=$1
case_dir=$2
work=$3
address=${4:-3}
log="$work/phy_address_check.log"
mkdir -p "$work"

named=$(awk '$2 == "ETHERNET" { print $10 }' "$case_dir/bus.txt" | while read -r control; do
    echo $(( 0x$control >> 8 & 31 ))
done | sort -u)
if [ -z "$named" ] || echo "$named" | grep -qx "$address"; then
    echo "phy address check: $case_dir names no PHY address or names $address itself"
    exit 1
fi

"$binary" +case="$case_dir" +phy_address="$address" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "link-status reads answered 0 at address $address" "$log" \
        && grep -Eq '^ethernet packets +0 ' "$log" && grep -q 'never arrived' "$log"; then
    echo "phy address check: with the PHY at address $address the case fails with no packet, as expected"
else
    echo "phy address check: expected a failure with no packet, exit status $status, see $log"
    exit 1
fi
