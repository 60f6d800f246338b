.. ===========================================================================
.. index.rst : contents of the documentation
.. ===========================================================================

===============================
Reader Skew Aligner: Documents
===============================

The reader skew aligner is specified by the design plan and the documents
that it refers to. They are listed below in reading order.

=================================================  ==========================================
document                                           contents
=================================================  ==========================================
`Design Plan <plan.rst>`__                         design, size, floorplan, budgets, clock
                                                   tree, power grid and scan
`Ports and Registers <interface.rst>`__            ports, register map, resets and transfer
                                                   rules
`Lane Partition <lane.rst>`__                      the lane's units, pipeline and timing
`Estimator Partition <estimator.rst>`__            the estimator's units, schedule and timing
`Top Level <top.rst>`__                            the top's units, packers and sequencer
`Port Budgets <budgets.rst>`__                     budget of every partition port
`Release 1.2 <eco.rst>`__                          the ECO that adds LAST0 and LAST1: logic,
                                                   added depth, layout method and targets
`Release 1.3 <spares.rst>`__                       the spare cells of every level: amount,
                                                   mix, clusters, tie-off, spare flops and
                                                   the ECO that places and ties them
`Design Review <design_review.rst>`__              review findings, fixes and covering runs
`Integration Notes <integration.rst>`__            hand-off views and the block's neighbours
`Pin Order <pin_order.rst>`__                      pin order and position on each edge of
                                                   every level, generated
=================================================  ==========================================
