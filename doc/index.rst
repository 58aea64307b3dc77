.. ============================================================================
.. index.rst  Leyburn-GCV documentation index
.. ============================================================================

=========================
Leyburn-GCV documentation
=========================

Leyburn-GCV is the garbage-collection validity scanner of the SSD
controller, built in ASAP7 for 1.35 GHz. The specification describes the
design, its budgets and its physical plan. The interface document gives
every port, protocol and register, and the outcome wherever requests meet.
The budgets and the protocol models are derived from the specification,
and the integration notes are written for the chip team. The release
notes give what release 1.0 holds and its known limitations.

The documents are listed in the following table.

====================================  ======================
Title                                 File
====================================  ======================
Leyburn-GCV specification             spec.rst
Leyburn-GCV interface                 interface.rst
Leyburn-GCV partition budgets         budgets.rst
Leyburn-GCV bank protocol models      protocol_models.rst
Leyburn-GCV integration notes         integration.rst
Leyburn-GCV design review             design_review.rst
Leyburn-GCV release 1.0 notes         release_notes.rst
====================================  ======================
