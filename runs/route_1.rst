First pass through the clock tree and global route
==================================================

Run ``route_1``: the placed database of ``place_3`` taken on with the flow as
it stands (``make layout``, six threads): the stock clock tree, the post-tree
SDC and timing repair of ``flow/post_cts.tcl``, global route with the layer
adjustments of ``flow/fastroute.tcl``, antenna repair and detailed route. The
planned early SRAM clocks are not built yet, so this run shows what the stock
tree does to the SRAM inputs.

What the tools said
-------------------

Clock tree and hold repair::

    [INFO CTS-0011]  Clock net "clk" for macros has 407 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 632 sinks.
    [INFO RSZ-0046] Found 1740 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.040 | -69.328 | u_geometry_ram.u_macro/A_DIN[1]
    [INFO RSZ-0032] Inserted 4241 hold buffers.

Global route, no overflow on any layer::

    Metal2          344993        193930           56.21%             0 /  0 /  0
    Metal3          587526        322573           54.90%             0 /  0 /  0
    Metal4          851575        197807           23.23%             0 /  0 /  0
    Metal5          932574        163237           17.50%             0 /  0 /  0
    [INFO GRT-0012] Found 218 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.

Setup repair on the global-route parasitics ended at +0.004 ns (the flow's own
estimate, not sign-off), after 223 more hold buffers. Detailed routing went from
29,156 markers after its first pass to 6,439 and then 5,222.

Diagnosis
---------

The worst hold endpoints are SRAM data and address pins, up to -1.04 ns at the
geometry RAM. The stock tree treats each SRAM's clock gate as one more sink and
balances it with the registers, so the macro's clock arrives with the
registers' and its 0.9 to 1.0 ns input hold is met only by buffers. This is the
case that the design review (DR-3) foresaw. The fix is the planned tree: the
SRAM clock gates on the first level, at least 1.0 ns early at the slow corner,
which also gives the read paths that time back.

Not checked
-----------

No sign-off timing, DRC, LVS, IR or power has run on this layout. The hold
buffer share, clock skew and insertion delay were not measured. Detailed
routing had not converged when this record was written.
