Qualification change: link lost in the step (top)
=================================================

This change exists to qualify the metal-only ECO stage on the top. It is not
part of any release, and the repository's RTL and testbench stay as they are.

ERROR.LINK_LOST stays set until software clears it, so a STATUS poll cannot
tell whether the step that just ended lost the link. With the change STATUS
bit 6, which reads 0 today, is set by the same event as ERROR.LINK_LOST and
cleared by START and by ``rst_n``, so that it holds for the present or last
step. The ports do not change.

``rtl.patch`` changes ``pfe_registers``: one new register and the read data of
STATUS, which changes the next state of the register port's held read data
bit 6. ``tb.patch`` changes the testbench's reset run: after the step with the
peer's reset and flits in flight STATUS bit 6 must read 1, and after the step
that follows it 0. ``make metal-eco-top-test`` runs that on the RTL as
released, where it must fail, and on the patched copy, where it must pass.
