..
   ==========================================================================
   four_state_first.rst : first four-state run of the testbench
   ==========================================================================

===================================
Run record: first four-state run
===================================

1 Run
=====

``make four-state`` runs the config case of the testbench in the four-state
simulator named in tools/README.rst. The bench fails if s_axis_tready,
m_axis_tvalid or (with tvalid high) m_axis_tlast is unknown after reset, or if
tready or tvalid is not low during reset. On the committed RTL it printed:

.. code-block:: text

   case config: 16544 samples, 35 packets, 25 expected reports (25 required)
   reports: 25 received, 0 optional not received, 0 cut by reset
   BENCH PASS

2 Bad input
===========

The same run on a copy of the report unit whose m_axis_tvalid keeps its old
value in reset, in place of 0, failed as it must:

.. code-block:: text

   ERROR at 59.998 ns: m_axis_tvalid not low during core reset
   BENCH FAIL 44 errors, first: m_axis_tvalid not low during core reset

The simulator exits 0 on a failing bench, so the make target judges the last
line of the log, not the exit code. Only the config case was run in four
states by this target.
