Mutants 01: first draws against the bench
=========================================

``make mutants`` runs the sign-off command's mutant check on the top, whose
bench also tests every slice where it stands.

=====================  ===========  =============  ===========  ===========
Draw                   Bar          First bench    Second       Third
=====================  ===========  =============  ===========  ===========
General (30)           26 caught    20 caught      28 caught    30 caught
Control logic (20)     14 caught    not counted    17 caught    17 caught
=====================  ===========  =============  ===========  ===========

The first bench caught 20 of 30. The ecc, rings, fairness and core_reset runs
were then made stronger, which brought the draw to 28 of 30 and 17 of 20 (the
clean CI run on commit e68ced2 gave the same, 93.3% and 85.0%).

Each survivor of the second draw, and what became of it. The third draw ran
on commit a842b93, after the HRDATA check and the new core_reset scenario.

===  =============================================  =================================================
No   Mutant                                         Outcome
===  =============================================  =================================================
 15  ``hxc_ahb_slave.sv:130``: the acknowledge      It lets new read data appear on HRDATA in wait
     synchronizer stuck at 1 in ``finish``          states. The specification now says that HRDATA
                                                    holds while HREADYOUT is low, and every run's AHB
                                                    monitor checks it. The check found that an ERROR
                                                    changed HRDATA (fixed in the RTL), and the
                                                    third draw caught the mutant.
 31  ``hxc_ring_manager.sv:209``: slice 6's         No port can show it: the count changes only on
     ``count`` loses its reset                      the first reset edge, and the reset lasts at
                                                    least 8 cycles and clears it on each. Seen in a
                                                    debug build (29 to 28, then 0). Not in the
                                                    third draw, which set aside two mutants of
                                                    idle RAM pins and drew others.
102  ``hxc_ring_manager.sv:209``: slice 4's         No port can show it, for the same reason.
     ``order_write`` loses its reset
104  ``hxc_ingress.sv:109``: slice 4's              No port can show it: a zero word is written into
     ``write_cell`` loses its reset                 row 0 of an even cell half while the ring state
                                                    is in reset, and no ring reads that row before
                                                    writing it again.
107  ``hxc_reset_sync.sv:14``: the core reset       The core leaves reset one edge earlier. A
     synchronizer's first stage stuck at 1          synchronizer may resolve one edge either way in
                                                    silicon, so the specification gives no exact edge
                                                    and no test can require one.
===  =============================================  =================================================

A core_reset scenario was added to reach the three reset survivors: eight
core resets of 1 to 36 cycles, each cutting a cell read of every ring while
all 64 rings hold cells, followed by RING_STATUS, OCCUPANCY and CREDIT reads of
every ring and egress and traffic after. It passes on the RTL and, as the
table says, cannot catch them. Survivors 31, 102, 104 and 107 stay listed
here as misses of the bench with their reasons; the third draw's survivors are
102, 104 and 107.
