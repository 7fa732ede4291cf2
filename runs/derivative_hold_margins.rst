Hold margins of the derivative
==============================

Release 1.1 repairs hold at global route and in the ECO with 2 ps kept in
hand over the specification's 8 ps of hold uncertainty, a figure taken from
the gaps that the run records of Release 1.0 gave between the flow's last
hold slack and the sign-off's (run record *Hold buffers and the sequencer's
area*). The derivative uses the same repair. Here we measure its own gaps on
the layouts of its first full pass (built at bd56b02, signed off at 65c732a,
run record *The 8-way derivative's first full pass*) and compare them with
the 12-way layouts of Release 1.1, rebuilt byte for byte at e0dfecb. The
release run of Release 1.2 rebuilt both configurations and read the same
sign-off figures (run record *Release 1.2*).

The flow's figure is the worst hold slack over both corners in the final
stage's report (``final.log``), which times the routed database after the ECO
on the stage's own extraction. The sign-off's is its ``hold/func/FF`` item.

=======================  =======================  ===================  ========
Level                    Flow after the ECO (ps)  Sign-off, fast (ps)  Gap (ps)
=======================  =======================  ===================  ========
``wheel_shard_w8``       +3.2                     +2.9                 0.3
``expiry_sequencer_w8``  +3.4                     +3.6                 -0.2
``ferret_tmr_w8``        +3.0                     +1.1                 1.9
``wheel_shard``          +9.1                     +7.2                 1.9
``expiry_sequencer``     +2.5                     +2.7                 -0.2
``ferret_tmr``           +5.4                     +3.1                 2.3
=======================  =======================  ===================  ========

A gap is the flow's figure less the sign-off's, so a positive gap is what
the flow must keep in hand. Every gap of the derivative is at most the 2 ps
kept in hand, so the release's margins fit it and the derivative keeps them.
No level of the derivative got margins of its own, and no endpoint was
padded. The top of Release 1.1 reads 2.3 ps lower at sign-off than in the
flow, more than the 2 ps in hand, but its worst endpoint had 5.4 ps in the
flow and was never repaired.

The top's +1.1 ps
-----------------

The top's worst hold is a west input, ``req_data[440]`` into the ingress
register ``g_ingress[4].u_ingress.pin_data[56]``, behind one ``BUFx4`` that
the placement's port buffering inserted. The input's minimum delay is 0 and
counts from the top's reference register, the one whose clock arrives
nearest the mean (``g_ingress[5].u_ingress.entry_shard[0][0]``). That
register and the ingress register hang on different leaves of the top's
tree, and an input path gets no credit for the clock path that the two share,
so the 5% derates act on both whole branches. The ingress register is clocked
36.6 to 38.4 ps after the reference register, and the input's pin, wire and
buffer take 47 to 48 ps, which leaves a few ps over the 8.7 ps of uncertainty
and library hold. The ECO found no hold violation at the top
(``RSZ-0033``), so this endpoint is where the route stage's repair left it.

From the sign-off's ``hold.rpt`` and the final stage's report, at the fast
corner::

                                       flow     sign-off
  reference register's clock          235.3      238.7
  input pin, BUFx4 and wire            48.3       47.2
  data arrival                        283.6      285.9
  ingress register's clock            271.9      276.2
  uncertainty and library hold          8.7        8.6
  slack                                +3.0       +1.1

The sign-off extracts the layout again, and reads both branches of the tree
longer than the flow does, the later one by more (3.4 and 4.3 ps). Those
0.9 ps, with 1.1 ps less on the data and 0.1 ps less of library hold, make
the gap of 1.9 ps.

The flat +1.3 ps
----------------

Flat timing (``make CONFIG=w8 flat-timing``) reads every level's final
netlist and the flow's own parasitics, so it times this path with the flow's
delays: the same 48.3 ps of data and 271.9 ps at the ingress register. Its
reference register is the one nearest the mean of every level's registers,
``u_shard0/u_expiry_stage.held_context[6][33]``, which is clocked 1.8 ps
earlier than the top's own reference register. So flat timing reads the
flow's +3.0 ps less those 1.8 ps, and gives +1.3 ps on the same endpoint
after rounding.

Both figures rest on a minimum input delay of 0 at the west pins, which
counts no clock to output or wire in the chip's sending register. They are
the specification's budgets, and the hand-off constraints carry them
(*Ferret-TMR integration notes*, Port budgets).

Not measured
------------

The gaps at the slow corner, and the gaps of endpoints other than each
level's worst, were not compared. The hold census (``make CONFIG=w8
hold-census``) gives, per class of endpoint, the sign-off's slack with and
without the hold buffers, and the flow's placement estimates against the
sign-off.
