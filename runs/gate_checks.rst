Gate-level scan and reset checks
================================

``make -f checks/checks.mk scan-shift-LEVEL four-state-LEVEL`` runs the two
own gate-level checks in Icarus, with cell models written from the flow's
Liberty (see the gate-level checks page of the documents).

Final partition netlist (route-4)
---------------------------------

Both checks pass on ``build/flow/subcarrier_eq/final.v`` in 4 min 34 s::

    scan_shift: chain 7: PASS, 602 flops, 264 bits compared after the flush
    scan_shift: PASS subcarrier_eq build/flow/subcarrier_eq/final.v: 8 chains, 4865 flops (190 s)
    four_state: PASS subcarrier_eq build/flow/subcarrier_eq/final.v: 5 control outputs known for 400 cycles (84 s)

Chains 0 to 6 hold 609 flops and invert, and chain 7 holds 602 and does
not. The four-state run judges ``pbus_rvalid``, ``sym_out_valid``,
``bist_fail``, ``stat_mode`` and ``stat_converged``.

Placed netlists of both levels
------------------------------

Before routing, the checks ran on netlists written from the placed
databases (the top with its chains threaded through the partitions). Both
passed at both levels: the top's eight chains hold 2,905 to 2,935 flops each
through ``u_sc3``, ``u_sc0``, ``u_sc1`` and ``u_sc2`` and four lockup latches,
and the shift took 41 minutes. Each check failed as it should on its bad
case (a broken chain, a wrong scan enable, a control flop with an open D).

Final netlists of the clean run (route-5, route-top-19)
-------------------------------------------------------

``make signoff`` in the clean clone ran both checks on both final
netlists. The partition's pass as before (scan shift 159 s, four-state
56 s). The top's pass too::

    scan_shift: chain 7: 2905 flops, 4 latches, through u_sc3 chain 7 (602), u_sc0 chain 7 (602), u_sc1 chain 7 (602), u_sc2 chain 7 (602), inverting
    scan_shift: PASS aarhus_eq build/flow/aarhus_eq/final.v: 8 chains, 23450 flops (2436 s)
    four_state: PASS aarhus_eq build/flow/aarhus_eq/final.v: 9 control outputs known for 400 cycles (302 s)

Each top chain runs through the four partitions' chains of its index and
four lockup latches, then the top's own flops: 2,935 flops in chains 0 to 6
and 2,905 in chain 7. The shift took 41 minutes in Icarus.
