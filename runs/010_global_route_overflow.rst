Global-route overflow against the adjusted capacity
===================================================

The project starts detailed routing only with no global-route overflow. Run 9's layout did not: after
the global-route step's repairs and antenna pass, 274 gcell edges lay over the adjusted capacity by 309
tracks in all (``GRT-9010 ... all have free tracks``), so every such edge still had real tracks free, and
detailed routing ended with no violation. The overflow is counted against the layer adjustments of
``flow/grt.tcl`` (0.3 on Metal2 and Metal3, 0.15 above), which hold back tracks for pin access.

Two lower sets of adjustments were tried at global route only, on run 9's placement and tree in a scratch
build (commit 2889e03, overrides on the make command line, nothing committed):

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and Metal5
     - First global route
     - After repairs and antenna pass
   * - 0.3, 0.3, 0.15, 0.15 (committed, run 9)
     - 254 tracks on 229 edges
     - 309 tracks on 274 edges
   * - 0.2, 0.2, 0.15, 0.15
     - 68 tracks on 65 edges
     - 120 tracks on 115 edges
   * - 0.2, 0.2, 0.05, 0.05
     - 24 tracks on 24 edges
     - 57 tracks on 57 edges

Most of the overflow comes from the step's own repairs: hold buffers placed after the first route raise
it to 600 to 1,000 tracks before the antenna pass reroutes. The tightest area is the same in each
(216 to 245 um in x, 562 to 590 um in y, at the west end of the centre band's bottom edge, 115% of what
detailed routing can fill). No setting reached zero, so none was adopted, and the layout of run 9 stands.

Run 9's final congestion report places 169 of the 309 tracks in one strip, 0 to 320 um in x and 547 to 590
um in y. That is the south edge of the lowest lane fence, where it meets the macro band below, and most
of the overflow is vertical. Of the nets that the report names in that strip, about 430 of 1,500 are
lane clock nets (leaf and branch nets of ``rx_clkN`` and of the word gates, and the fence entry buffers'
nets). Next come the lane word registers' nets and the PIPE data inputs. These are the tree buffers that
the tree builder leaves outside the exclusive lane fence (design review F1). Their nets cross the fence
edge into the strip between the fence and the macros. Building the lane trees inside their fences, as
``core_clk``'s fence trees already are, should relieve this strip. The rest of the overflow is spread in
ones and twos along the band edges and in bank 1's channel.

Not tried: detailed routing with the lower adjustments, and lane trees inside their fences.
