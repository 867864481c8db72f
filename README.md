# Brackley-WCB

Brackley-WCB is the store write-combining buffer of one vector cluster, with
ordering fences, built in ASAP7 at 937.5 MHz. It takes stores from the
cluster's vector and scalar store ports, merges them into 64-byte lines held
in eight slices, and drains closed lines to the L2 write port as two 256-bit
beats. An ordering tracker holds fences and acquire-release pairs until older
drains are acknowledged, and L2 snoop invalidations drain a matching line
before they are acknowledged. The design has two levels: the slice partition
`wcb_slice`, hardened once and placed eight times, and the top `wcb`.

The layout picture and the table of targets against results are added as the
runs that make them land.

## Status

Work in progress: the specification, RTL, testbench and flow to placement are
being built. Nothing is signed off.

## Test command

    make ci

This is what `.ci/run` calls. It needs the installed tools `yosys`,
`openroad`, `verilator`, `iverilog` and the sign-off command `signoff`, which
is the project's sign-off.
