==============================================================
closure-2 and closure-3: the port hold on rst_n's pin register
==============================================================

Both runs were ``make THREADS=7 signoff`` in fresh clones, from empty build
folders, held to cores 0 to 6. They built the RTL that shuts the four
handshake outputs from the first edge of a core reset, and each was stopped by
hand once it had answered its question.

closure-2 (9a11825)
===================

9a11825 ANDs lf_in_ready, tf_in_ready, lf_out_valid and pv_out_valid with the
inverted pin register of rst_n. The flow leaves rst_n out of the port cells,
so the placer put the pin register at (22.7, 65.1) um, near the west edge,
where most of its loads are. pv_out_valid's pin is at (221.1, 71.5) um. The
placed paths report:

::

    reg u_reset -> port pv_out_valid        1    -61.9      -61.9
    any to lf_out_valid       30.7  u_reset.rst_port_reg/QN -> lf_out_valid
    any to pv_out_valid      -61.9  u_reset.rst_port_reg/QN -> pv_out_valid

Without wire delay the path was clock to QN 61.1 ps, an inverter, two BUFx6f,
the NOR2 and the port buffer, 176.3 ps against 223 ps. The 200 um of wire
took the other 108 ps. The cause is the budget, not the placement. The
pin register has to sit near the west edge for its other loads, and a
pv_out_valid path that starts at a flop and crosses the block cannot fit
303 ps after a flop's clock to output and a port buffer.

Fix: a second pin register, ``u_reset.u_pin_east``, drives the two valid
outputs' gates. It is a module of its own, because synthesis merges equal
flops within a module (the distribution registers of lfr_reset_dist are
merged into two this way). The place stage starts it at the east core edge
between the two valid pins and holds it there through global placement
(``RESET_COPY_EAST``), so the long wire moves to rst_n's input side, whose
303 ps carry no clock to output or port buffer (c255e54).

closure-3 (c255e54)
===================

=================  ==============  ===========  ===========  =================
Stage              Setup WNS (ps)  TNS (ps)     Hold (ps)    Cell area (um2)
=================  ==============  ===========  ===========  =================
place (ideal)      -19.2           -19.2        -12.9
cts                +3.7            0            +10.0
groute             +10.6           0            +6.3         12,699.1
=================  ==============  ===========  ===========  =================

The only placed miss was rst_n into the east copy, -19.2 ps with the
pre-tree uncertainty of 110 ps. At cts, pv_out_valid had +150.6 ps and
lf_out_valid +214.6 ps, both now from the valid flops. Global routing had no
overflow. The run was stopped in detailed routing, because the upsampler's
change for fewer than 25 lanes (dde244a) renumbers the synthesized netlist,
and the layout must be of the RTL that lands. closure-4 builds dde244a.
