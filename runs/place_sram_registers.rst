Placement with the write-queue registers fixed at the bank pins
================================================================

The first sign-off run found the bank inputs among the worst setup paths and
most of the slew misses, with their drivers far from the pins. This trial
fixed every register that reaches one or two input pins of a single SRAM
through at most four gates in the channel rows right in front of those pins,
before global placement, and freed them again for legalization. The query
found 1,490 registers behind SRAM inputs and fixed 1,357 of them, all
write-queue data and row bits (``queue_data``, ``queue_row``). The tracker
inputs come from one store register shared by the four trackers, so none of
theirs qualified.

Both runs start from the same floorplan (flow of ``af6c2f3``, RTL
``611925a``), 4 and 8 threads; the trial also ordered the scan chains by clock subtree, which
changes only scan nets after global placement. Slack is the slow corner with ideal clocks
and sign-off's maximum-RC capacitance (``scripts/path_families.tcl``,
``STAGE=place``); the distance is from ``scripts/sram_inputs.tcl``.

=====================  ===================  ===================
figure                 placer alone         registers fixed
=====================  ===================  ===================
WNS, TNS               -3.11 ns, -557.5 ns  -5.90 ns, -3,184.5 ns
S2 credit compare      -1.21 ns             -2.41 ns
SRAM inputs            -1.61 ns             -2.77 ns
slot A and B words     -0.96 ns             -2.81 ns
C5 room counts         -1.80 ns             -5.19 ns
longest driver to pin  826 um               847 um
=====================  ===================  ===================

The registers sat at their pins, but the gates between them and the pins
did not follow. Synthesis shares the head-entry mux with the patch logic,
so its gates are pulled to the pipeline centre, where a ``sg13g2_buf_16``
drove ``A_DIN[15]`` of bank 4 from 847 um away::

    place51248 sg13g2_buf_16 (1113.6, 695.5)
      _197905_ sg13g2_nor2_1 (1138.6, 695.5)
        _197903_ sg13g2_a21oi_1 (1146.7, 691.7)
          place58513 sg13g2_buf_2 (725.3, 684.2)
            u_context_pipe.queue_data[591] sg13g2_sdfrbpq_1 (259.2, 672.8)

Fixing the queue registers only stretched every path through them, and the
trial was dropped. The register that drives an SRAM input has to be the last
stage before the pin, which is an RTL change (a per-bank register of the
queue head's entry), and the placement script follows it. The worst SRAM
inputs at placement are not data but ``A_WEN``, ``A_ADDR`` and ``A_MEN``,
about 30 cells from ``u_event_arbiter.opa_valid`` through the read and drain
decision, which is logic-bound (2% of the path's delay is wire).
