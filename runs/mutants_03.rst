Mutants 03: the draws after the line output registers
=====================================================

The RTL change of line outputs 01 (copies of ``ing_ready`` and ``ing_frame``
for the slice's logic) moved line numbers and registers, so both levels'
mutant draws were run again on the working tree of commit e506eaa:
``make mutants`` for the top and ``signoff run signoff/hxc_slice.toml --only
mutants`` for the slice.

============  =========  =========  ===========================================
Level         Verdict    Time       Survivors
============  =========  =========  ===========================================
``hxc_top``   PASS       775 s      31 (all), 102 (control), 105 (control)
``hxc_slice`` PASS       259 s      13, 16, 21, 28 (all), 110 (control)
============  =========  =========  ===========================================

Top survivors 102 and 105 are the two of mutants 02 (102 and 104 there):
``hxc_ring_manager.sv:209``, slice 4's ``order_write`` loses its reset, and
``hxc_ingress.sv:113`` (109 before the change), slice 4's ``write_cell``
loses its reset. Their reasons stand as mutants 02 gives them. Survivor 31 is
new in this draw: ``hxc_ring_manager.sv:209``, slice 6's ``count`` loses its
reset. It was not analysed, and no check was added for it.

The slice's own draw leaves the survivors that earlier draws left (13, 16,
21, 28, and 110, which was 109 before the line numbers moved): an event
counter bit, a ring's full flag, a ring row select bit, the ECC inject
position and the slice register select. They were not worked on.

All eight stay listed as misses of the bench. Both levels keep their
mutant bars (general and control), which the command judged as passed.
