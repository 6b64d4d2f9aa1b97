flat-09: the flat check's lists for 2.1, 2.0, 1.1 and 1.0
=========================================================

The flat check now fails on any driver without parasitics or unconstrained
endpoint that the release's list does not name, and on an entry that
matches nothing, so each release needs a list of its own. 2.2's came from
fix-01 and 2.3's from flat-08. The older releases were timed flat again
with the new session script, ``make flat-timing RELEASE=N THREADS=8`` in a
clean clone of 1f4ba31, on a build folder holding the routed 2.1, 2.0 and
1.0 levels and, for 1.1, ``make layout RELEASE=1.1 THREADS=8`` there, which
rebuilt the 1.0 levels byte for byte (the top's ``7_eco`` DEF and GDS, the
partitions' DEF and GDS against the 1.0 build of that session) and the
counters ECO on them. Each was then judged with ``scripts/check_clock.py``:

=======  ===========  =============  =============================================================================  ===================
Release  Unannotated  Unconstrained  Names                                                                          Check
=======  ===========  =============  =============================================================================  ===================
2.1      3,346        44             unused spare outputs, adder outputs and the eight partner ties, 2.3's entries  66 passed, 0 failed
2.0      53           44             adder outputs alone                                                            66 passed, 0 failed
1.1      52           44             adder outputs alone                                                            66 passed, 0 failed
1.0      52           44             adder outputs alone                                                            66 passed, 0 failed
=======  ===========  =============  =============================================================================  ===================

Every session read every level's SPEF without a warning, and no driver is
partially annotated. The 44 endpoints are those of 2.2 and 2.3: the AHB
inputs that drive no logic and the reset synchronizer's first stage. With
2.2's list, 2.1 fails on the two ties that only 2.2's metal change left
open, and 2.0 with 2.3's list on the spare and partner entries, which match
nothing there; so each release has its own file in
``scripts/flat_waivers/``, holding only entries that match. The slacks,
insertion and skew of these runs are those of their releases' records.
Not run: the latency windows and a whole ``make signoff`` of each.
