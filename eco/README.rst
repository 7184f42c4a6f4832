============================
Final revision (ECO patches)
============================

The final revision adds pool accounting to the frozen base revision, as the
specification gives it in section Pool accounting (final revision). The base
RTL, bench and scripts stay as they are, so that make still rebuilds the base
revision. The final revision's changes are patches in this folder, which make
applies in name order to a copy of the base tree.

========================  =====================================================
Patch                     Content
========================  =====================================================
``10-pool-rtl.patch``     RTL of the final revision (under ``rtl/``)
``20-pool-bench.patch``   bench of the final revision (under ``tb/``)
========================  =====================================================

The bench patch is not written yet, and until it is the final tree holds the
base bench. The patches are generated files. Each is the ``git diff`` of an
edited copy of the tree against the base tree, and is not edited by hand.

1. Use
======

The targets below are defined in ``eco/final.mk``.

===========================  ===================================================
Target                       What it does
===========================  ===================================================
``make final-tree``          copies ``rtl/``, ``tb/``, ``models/``, ``designs/``
                             and ``murphi/`` to ``build/final/`` and applies
                             every patch, failing on a patch that does not
                             apply. The copy is remade whole when the content
                             of the base tree or of a patch changes.
``make function-final``      lock, design and bench of each level's final
                             configuration (``signoff/*_final.toml``)
``make synth-final``         synthesis of the three final levels, in
                             ``build/flow_final_*/synth/``
===========================  ===================================================

The final configurations include the same locked limits files as the base
ones, and their design descriptions (``designs/*_final.json``) name the
patched copies under ``build/final/``.

2. Changing the RTL patch
=========================

The RTL patch is regenerated from an editable copy::

    make eco-edit          # build/eco-edit: base tree committed, patches applied
    # edit build/eco-edit/rtl/
    make eco-rtl-patch     # git diff of build/eco-edit/rtl/ to eco/10-pool-rtl.patch

New files under ``rtl/`` are included, because ``eco-rtl-patch`` marks them
for addition before taking the difference. ``build/eco-edit`` must be removed
before ``make eco-edit`` makes a new one. The bench patch is taken the same way
from ``tb/`` (``git diff -- tb`` in the editable copy).
