Hand-off views of the base revision
===================================

``make handoff`` was run at commit 8bd4a54 on one thread. It read the slice
rebuilt from its floorplan with the committed flow of c8a6f9b (record 14:
289 routing violations after 20 passes, setup -111.6 ps and hold -13.5 ps
extracted) and the top of record 18 after its repair stage, which the
top's finish log reads as::

    final slow: setup WNS 6.4 TNS 0.0, hold WNS 21.1 TNS 0.0 (ps)
    final fast: setup WNS 256.7 TNS 0.0, hold WNS -2.0 TNS -4.4 (ps)

Neither level is signed off. The base folder was written, and the ECO
revision stopped because its databases do not exist.

A stale slice layout
--------------------

The first run stopped before writing anything::

    handoff base: build/wcb_slice/6_final.gds is older than build/wcb_slice/6_final.def
    FAIL handoff base: 1 views older than their databases

The slice's GDS came from an earlier route. Its DEF had been rewritten by
the c8a6f9b rebuild, but its GDS had not been streamed again. The top's
GDS held the layout of the slice that the top was routed against (record
09, ccf5a02), so it passed the check but did not match the shipped slice
either. Both were streamed again by the
Makefile's GDS rules, with the routed databases held as they were (``make
-o build/wcb_slice/6_final.odb -o build/wcb/6_final.odb -o
build/wcb_slice/views/wcb_slice.lef gds-wcb_slice gds-wcb``, 22 s). The
next run passed. The script has since compared each GDS with its level's
database instead of its DEF, which the ECO stage need not write. On a copy
of the slice folder whose GDS was dated back to the old stream, it stopped
again::

    handoff case: build/handoff_case/wcb_slice/6_final.gds is older than build/handoff_case/wcb_slice/6_final.odb
    FAIL handoff case: 1 views older than their databases

The top was placed and routed against the views of the slice of record 09
(ccf5a02), not of this rebuild. The two abstracts have the same pins and
outline and differ only where one obstruction starts (x = 0.097 against
0.216 um). The hand-off pairs the top with this rebuild's GDS, netlist,
SPEF and models, so the top's own repair saw other slice models than the
ones shipped.

Results
-------

=================================  =======================================================
Figure                             Base revision
=================================  =======================================================
files                              11 and ``MANIFEST``; the checksums read back clean
``wcb.gds``                        138,578,872 bytes
Liberty pins                       1,032 in each of the three models
``vst_ready`` clock to output      946.0 ps SS, 676.5 ps TT, 520.7 ps FF (first table entry)
mean ``core_clk`` arrival          538.2 ps SS, 396.2 ps TT, 313.5 ps FF
mean ``apb_pclk`` arrival          254.6 ps SS, 212.5 ps TT, 189.3 ps FF
setup, model session at SS         -5.6 ps
hold, model sessions at TT and FF  -8.9 ps and -31.8 ps
M7 supply pins in ``wcb.lef``      39 VDD and 39 VSS, 0.544 um, every 21.6 um
=================================  =======================================================

The timing lines come from the sessions that write the models, which read
the functional SDC without its driving cell, with ``scan_en`` left free as
in the flow, and the shipped slice models. Against the finish log's +6.4 ps
and -2.0 ps they are worse because the slice models differ. They rest on
the register file's typical-only model and are estimates.

The top's M7 straps are those of the grid before record 16. The current
flow's grid, with straps every 10.8 um and pairs over every slice supply
pin column, is not in these databases.

Not checked
-----------

The ECO folder was not written: ``make handoff-eco`` stopped with ``FAIL
handoff eco: 11 of 13 inputs missing``. The LEF and the three models were
read back in OpenROAD on their own (one macro ``wcb`` of 830.304 x
112.86 um with 1,032 terms, and a cell ``wcb`` in each library), but not
into a parent design. The GDS was not compared with the layout beyond what
its stream log says, and the models were not compared with flat timing of
the netlists and SPEF. A second run of the typical session gave the same
model bytes, but the typical model's checksum changed once the sessions
began to read the mean clock arrival before writing it, while the slow and
fast models did not, and the cause was not looked for.
