.. ============================================================================
.. README.rst : engineering changes to the released block
.. ============================================================================

===================
Engineering Changes
===================

Each change to the block after release 1.0 has a folder here, with its patch,
layout script, sign-off configuration and record, as the specification
describes in section 10. The released design's own files are never edited for
an engineering change, so that ``make signoff`` on the release commit keeps
rebuilding the released database.

No engineering change has been made.
