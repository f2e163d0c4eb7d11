Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS in
``func``, hold is the worst hold slack at FF, overflow is global routing's,
and DRC is the router's violation count. The record of each run says what it
showed and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Commit
   * - `001 <001-first-synthesis.rst>`_
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 7,324
     - ``a81029d``
   * - `002 <002-first-layout.rst>`_
     - GDS
     - +11.0
     - 0
     - +10.0
     - 0
     - 0
     - as 003
     - ``67c5df1``
   * - `003 <003-signoff-timing-layout.rst>`_
     - sign-off, timing and layout
     - +46.5
     - 0
     - -0.8
     - 0
     - 0
     - 10,024
     - ``67c5df1``
