AHB transfers right after a fabric reset
========================================

The top testbench's ``resets`` run checks an access in the first cycle after
each reset ends. After ``rst_ahb_n`` rose, the first transfer was lost in two
different ways.

.. code-block:: text

   ERROR ahb_hreadyout low while the fabric domain is in reset
   (after the first fix) first transfer after rst_ahb_n rises:
     ahb_hresp expected 0 (wait, then OKAY), got 1 (ERROR); CAM_WINDOW reads 0x12c

First, the slave's reset is released two ``clk_ahb`` cycles after the pin,
and meanwhile its flops held ``hreadyout`` as they came up, so a transfer
could end OKAY without effect. ``hreadyout`` is now forced high while
``rst_ahb_n`` is low and held low until the slave leaves reset, so the
transfer waits in its address phase.

Second, the synchronized core-in-reset level in the fabric domain is reset to
"in reset" with the fabric, and showed the real core state only two cycles
after the slave was released, so the waiting transfer got ERROR. The slave
now leaves reset two cycles after the fabric domain, through a second
reset synchronizer, and the waiting transfer is judged on the real core
state.

.. list-table::
   :header-rows: 1

   * - RTL
     - First failing check
     - Sign-off bench items
   * - before
     - ``hreadyout`` low in reset, in every run
     - not run (the testbench's own Verilator runs, all seven failed)
   * - ``hreadyout`` forced and held
     - ERROR for the waiting transfer, both ``resets`` runs
     - 10 of 12
   * - slave released after the level
     - none
     - 12 of 12
