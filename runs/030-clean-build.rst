================================================================================
030 Clean-checkout build: how far make signoff got
================================================================================

``make -j2 signoff`` was run in a clean clone of d7238b7 with an empty build
folder (started in run 029, resumed in run 030), and the clone was pulled to
6afd0aa and then d26f226 between its restarts; those commits changed the top's
final stage, documents and the ECO stage's route retry, not the partitions'
stage inputs otherwise. It did not finish. What it gave, read from its log
and stage logs:

- Synthesis of the decoder wrote the same netlist as the build folder that
  the releases come from (``1_synth.v`` equal byte for byte).
- The decoder's ``6_final`` differs from the signed-off one (setup -13.4 ps
  against -26.6 ps in that stage's log), since the flow scripts changed after
  run 024. Its ``7_eco`` read -7.7 ps of setup in the stage's two-corner
  session (the signed-off one: -2.4 ps there, +7.6 ps in sign-off).
- The decoder's sign-off on that layout ended ``SIGNOFF FAIL`` with 27 checks
  passed and ``slack`` failed: setup -8.2 ps at SS in func mode, hold
  +4.3 ps at FF (``runs/excerpts/030-clean-lane_decoder-signoff.txt``).
- The run stopped once when the machine's disk filled (the transmit
  partition's ``5_3_drt.odb`` and the decoder's ``7_eco.split.odb`` could not
  be written) and was resumed.
- The transmit partition's ``7_eco`` stopped with DRT-1231 (an SE pin in
  ``u_lane3.u_interleaver`` without access point) in the detailed route of
  its clock split. With the retry added to ``flow/7_eco.tcl`` in this run,
  the route was taken again from the guides with 62,085 wires destroyed and
  ended its 64 iterations with 270 violations, the count the first route
  had at 40%; the stage went on to its second split, and the run was
  stopped there.

So ``make signoff`` from a clean checkout does not reproduce the released
figures: with the current scripts the decoder misses setup by 8.2 ps in
sign-off, and the transmit partition's ECO does not route clean. The
released layouts come from the build folder that the runs named in
``runs/`` filled stage by stage.
