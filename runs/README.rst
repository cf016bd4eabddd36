Agung-RXL runs
==============

Every run that decided something has a record in this folder. The table
lists them in order. Slack is the worst setup slack at ``SS`` in ps; before
the clock tree it is taken with ideal clocks. Hold is the worst hold slack at
``FF`` where it was measured. Area is the standard-cell area in um2, without
macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - rxl_link
     - placement
     - -105
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - :doc:`rxl_link_place`
   * - place-2
     - rxl_link
     - placement
     - +5.3
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 4,287
     - :doc:`rxl_link_place`
   * - place-1
     - agung_rxl
     - placement
     - -133.6
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - :doc:`agung_rxl_place`
   * - place-2
     - agung_rxl
     - placement
     - -118.5
     - -19,665
     - not run
     - not run
     - not run
     - 3,102
     - :doc:`agung_rxl_place`
   * - place-3
     - agung_rxl
     - placement
     - +12.6
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 3,003
     - :doc:`agung_rxl_place`
   * - depth-6, depth-7
     - rxl_link
     - placement
     - -5.6, +15.1
     - 
     - not run
     - not run
     - not run
     - 
     - :doc:`rxl_link_depth`
