Host-out sink with a three-entry head buffer (not taken)
=======================================================

Runs: the top from synthesis through placement on a side branch of commit e8667af with a changed host-out sink, on the routed slice's views, at two threads; the project's bench, coverage and mutants at the top on the same RTL. Setup at SS in func mode, ideal clocks, placement parasitics. The change was not taken into the design.

The placement of e199152 missed the placed target (about -55 ps) at two registers whose input is the far sink's pop: ``lane_credit[4]`` (-123 ps) and sink 4's ``second_valid`` (-103 ps), see runs/09_top_place_sink.rst. The trial moved both off the pop:

- each far lane's credit got a second register at the source, and the far sink one more row of depth (7), derived from the credit loop's round trip;
- the sink's head buffer grew to three rows, and the backing queue decided its refills from a registered copy of the pop and a count of the buffer, so no register on the queue side took the pop directly. Assertions in the sink checked the count, that neither the buffer nor the queue overflows, and that no pop comes without a head; each was seen to fire on a deliberately broken sink in a small bench outside the project.

.. list-table::
   :header-rows: 1

   * - figure
     - e199152
     - trial
   * - ``lane_credit[4]``
     - -123.0 ps
     - +568.0 ps
   * - sink 4 ``second_valid``
     - -102.6 ps
     - -337.0 ps
   * - sink 4 second-row gate enable
     - not listed
     - -397.6 ps
   * - worst register to register
     - -123 ps
     - -397.6 ps
   * - host-in records per 1,000 cycles
     - 3,679
     - 3,697
   * - receive aggregate
     - 2,668
     - 2,674
   * - coverage, lines and branches
     - 99.7%, 98.5%
     - 99.68%, 98.53%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The credit register did its job. The sink did not: the placer put its second and third rows and their valid bits at x = 565 to 640 um beside the backing queue, because their data comes from the queue, and synthesis merged the new credit register with the registered pop, since both hold the same value, so that one flop served both sides and went east as well. The pop still drove a long wire, now from the host-out skid register.

Any register with the pop on its input must have all its loads on the packer's side, or the placer pulls it toward the queue. A structure with only the head row, its valid bit and a read pointer on the pop, and the queue side working from copies of them one cycle late, would meet that; the alternative is a placement group for the far sink's head in the flow. Neither has been tried. Not run for the trial: any stage after placement, gate-level simulation.
