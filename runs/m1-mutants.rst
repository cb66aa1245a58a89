M1: mutants on the bench of ten runs
====================================

Run M1 is ``signoff run signoff/ofe.toml --only lock,design,bench,mutants``
on commit d495e88, as CI runs it. The bench passed all ten runs on the RTL
(51 s of simulation in all, over the 40 s target), and the mutation check
caught 24 of the 30 mutants drawn over all modules, where 26 are needed,
and 17 of the 20 drawn in control logic, where 14 are needed. Four
mutants were proved equivalent and redrawn, and one was set aside by rule.

::

    OPEN  mutants      1 of 2 items passed, 441 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)

.. list-table:: Survivors
   :header-rows: 1

   * - number
     - place and change
     - why no run catches it
   * - 5
     - ``rtl/ofe_engine_predict.sv:52``, ``predict_request_row[5]`` stuck at 1 in the end-of-frame compare
     - shows only near the end of a tracked frame
   * - 6
     - ``rtl/ofe_solver_tree.sv:38``, one select bit of a Booth row of the y update stuck at 0
     - not yet analysed
   * - 21
     - ``rtl/ofe_pyramid_level0.sv:139``, ``hold`` never reset
     - not yet analysed
   * - 24
     - ``rtl/ofe_cluster_table.sv:112``, ``read_first_column[5]`` stuck at 1
     - changes only box records, which follow a fully tracked frame
   * - 27
     - ``rtl/ofe_pyramid_level1.sv:402``, ``column2_valid`` stuck at 0 in the busy term
     - not yet analysed
   * - 28
     - ``rtl/ofe_cluster.sv:91``, ``union_first_column[3]`` stuck at 1
     - changes only box records, which follow a fully tracked frame
   * - 91 (control)
     - ``rtl/ofe_registers.sv:598``, the event window compare stuck at 1
     - not yet analysed
   * - 94 (control)
     - ``rtl/ofe_pyramid_framer.sv:208``, a flush-drop condition stuck at 0
     - not yet analysed
   * - 97 (control)
     - ``rtl/ofe_tensor_gradient.sv:54``, the level-2 ``column_valid`` stuck at 1
     - not yet analysed

A fully tracked frame takes about 1.3 million cycles, about 35 s at the
bench's speed, so the box records cannot be reached within the budget by
the present runs. The survivors are open in ``signoff/pending``.
