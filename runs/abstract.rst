=====================================
Abstract compared with release 1.4
=====================================

The chip has already placed release 1.4's block, so the LEF of every later release must keep release 1.4's outline and pin shapes exactly. We compare the macro's ``CLASS``, ``ORIGIN``, ``SIZE``, ``SYMMETRY`` and ``SITE`` where the LEF gives them, and for every pin its name, direction, use, layers and rectangles. Obstructions, antenna figures and ``FOREIGN`` may change between releases and are not compared.

What is compared
================

``scripts/lef_pins.py`` reads a LEF with one macro and prints one line for each outline statement, one for each pin's direction and use, and one for each rectangle of each port. Pins are sorted by name with their bus indices in numeric order, and the rectangles of a port by layer and coordinates, so the order in which the writer lists them does not matter. Coordinates are printed as the LEF writes them.

- Inside a pin, only ``DIRECTION``, ``USE``, ``PORT`` and the antenna statements are accepted, and inside a port only ``LAYER name`` and ``RECT`` with four numbers. Anything else (a polygon, a via, a mask, ``SHAPE``, a layer with spacing) stops the script with the file and line, since the print would otherwise leave that shape out without a word.
- A file that ends inside a pin, an ``END`` with the wrong name, a pin given twice and a macro without ``SIZE`` stop it too.
- A coordinate written differently for the same value (``1089.020`` for ``1089.02``) would be reported as a difference. The check can fail on a new writer's format, but it cannot pass on a moved pin.

``runs/abstract_release_1_4.txt`` is the print of release 1.4's LEF and is committed as the reference. Its header names the script and the command that wrote it. It was made from run R10's base view, with R10's views folder linked as ``build/views``:

::

   python3 scripts/lef_pins.py --header "run R10's LEF of release 1.4" build/views/kauai_dsp.lef > runs/abstract_release_1_4.txt

R10's ECO 1 LEF (``build/views/eco1/kauai_dsp.lef``) is equal to its base LEF byte for byte, and its print is the same.

.. list-table::
   :header-rows: 1

   * - Release 1.4 abstract (R10)
     - Figure
   * - ``CLASS``
     - ``BLOCK``
   * - ``SIZE``
     - 2355.36 by 801.36 um
   * - ``ORIGIN``, ``SYMMETRY``, ``SITE``
     - not given
   * - Pins
     - 108 (50 inputs, 56 outputs, ``VDD`` and ``VSS``)
   * - Signal pin rectangles
     - 106 (70 on Metal2, 36 on Metal3)
   * - Supply pin rectangles
     - 93 each for ``VDD`` and ``VSS``, on TopMetal1

Make targets
============

``make abstract-compare`` builds the views, prints ``build/views/kauai_dsp.lef`` and ``build/views/eco1/kauai_dsp.lef``, and compares each print with the reference by ``diff -u``. It prints the differing lines and fails on any difference, or when a LEF cannot be read. ``ABSTRACT_LEF`` names other LEFs to compare instead, and the views are then not built. The prints and diffs are kept in ``build/abstract/compare``. We ran both targets below with ``ABSTRACT`` set to a scratch folder outside the checkout.

On R10's two LEFs, against the reference made from the first of them:

::

   make abstract-compare ABSTRACT_LEF="<R10 build>/views/kauai_dsp.lef <R10 build>/views/eco1/kauai_dsp.lef"
   abstract: <R10 build>/views/kauai_dsp.lef matches release 1.4, 108 pins
   abstract: <R10 build>/views/eco1/kauai_dsp.lef matches release 1.4, 108 pins

``make abstract-compare-faults`` copies the first LEF under test into ``build/abstract/faults`` three times with one fault each, compares every copy, and fails unless each copy fails with its own message. On R10's base LEF the comparison failed on each copy:

- ``in_data[0]`` moved by one manufacturing grid step (5 nm) along the south edge:

  ::

     -pin in_data[0] port 1 Metal2 1089.02 0 1089.22 0.72
     +pin in_data[0] port 1 Metal2 1089.025 0 1089.225 0.72
     fault moved_pin: FAIL abstract: .../faults/moved_pin.lef differs from release 1.4 in 2 lines

- ``st_error`` removed:

  ::

     -pin st_error direction OUTPUT use SIGNAL
     -pin st_error port 1 Metal3 2354.64 419.48 2355.36 419.68
     fault removed_pin: FAIL abstract: .../faults/removed_pin.lef differs from release 1.4 in 2 lines

- A ``POLYGON`` added to the port of ``clk_core``:

  ::

     fault polygon: FAIL lef_pins: .../faults/polygon.lef line 17: unexpected POLYGON in PORT of PIN clk_core

The target also fails when a fault cannot be made in the copy (a LEF without ``in_data[0]`` gave ``fault moved_pin was not made``), and ``make abstract-compare`` failed on a missing LEF and on a missing reference.

Not run
=======

- Release 1.5's views have not been built, so its LEF has not been compared yet. Both targets were run only with ``ABSTRACT_LEF`` on R10's LEF.
- The GDS is not compared with the LEF. A pin that moved in the GDS but not in the LEF would pass here.
