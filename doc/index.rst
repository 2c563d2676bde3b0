Gunzburg-ATR documents
======================

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU, built in
ASAP7 at 1.1 GHz from four ring slices, one raster crossbar and the top level.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `Specification <specification.rst>`_
     - The design, ring organization, pipelines, clocks, resets, scan, power, floorplan,
       and the main sizes and margins
   * - `Interface <interface.rst>`_
     - Ports, transfer rules and registers, enough to verify from
   * - `Design review <design_review.rst>`_
     - Failing cases found in the plan, their fixes and the runs that cover them
   * - `Integration <integration.rst>`_
     - Outline, pin placement, port budgets, clock, reset and power rules, and hand-off
       views for chip integration and the neighbouring teams
   * - `Engine export pins <pins_north.rst>`_, `Raster unit pins <pins_south.rst>`_
     - Pin orders for the shader-engine and raster teams, written from the routed top
   * - `Slice pins in the top <pins_slices.rst>`_
     - Every slice pin where it lands in the top for each of the four instances
   * - `Protocol models <../model/README.rst>`_
     - Findings of the Murphi models of the ring protocol and the count and release
       pipeline
