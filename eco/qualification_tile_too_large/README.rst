Qualification change: negated UNLOAD force (tile), which must not fit
====================================================================

This change exists to show the metal-only ECO stage refusing a patch that
needs more spare cells than lie near the changed logic. It is not part of any
release and has no test patch.

``rtl.patch`` makes every UNLOAD record carry the accumulated force negated on
each axis, which changes 60 of the 63 force bits of the return register and
needs a two's complement on each 21-bit axis. ``make metal-eco-tile-too-large``
passes only when the stage stops at its fit check, naming the patch gate that
has no free spare in reach, before anything is routed.
