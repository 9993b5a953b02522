base-1: release 1.1 rebuilt as the ECO's base
=============================================

Release 1.2 is patched into the routed database of release 1.1, so that database must first be rebuilt and
shown to be the released one. The RTL, the flow scripts and the constraints are unchanged since commit
61e05e2 (``git diff 61e05e2 -- rtl flow constraints tools`` is empty), so ``make base`` builds it from the
current checkout at the release's seven threads.

Two builds were made: one from an export of commit 61e05e2 in a folder of its own (``make full THREADS=7``),
and one with ``make base`` in the working checkout. Their routed netlists and DEFs have the same SHA-256, so
the flow repeats exactly across folders:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits), both builds
   * - ``build/pnr/final.v``
     - 5a0533fa1132e05f
   * - ``build/pnr/final.def``
     - 93cc9e223f2ade6c

The first build also made the hand-off views. Its LEF abstract and all six Liberty models are byte-identical to
those that commit 61e05e2 holds in ``views/``, which sign-off's rebuilt check had held equal to the build of
run signoff-3. The rebuilt database is therefore the released one, and ``eco/base.sha256`` records the two
digests, written by ``eco/base_digest.py --write``.

``make base-check`` (part of ``make full`` and ``make signoff``) compares a rebuilt base with them and stops
otherwise. On a copy of the DEF with one standard cell moved by one placement site, it stopped::

    base build/pnr/final.v: 5a0533fa1132e05f as released
    base differs from the release: .../final.def: e5eb632ebac7341f..., released 93cc9e223f2ade6c...

``tests/test_base_digest.py`` holds the same cases (a changed file, a missing file, an empty list).
The base build took about seven minutes at seven threads.
