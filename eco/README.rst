ECOs and earlier releases
=========================

From release 2.0 on, the RTL and scripts of the checkout are the frozen
design. A later change that must keep a routed layout is made as an ECO: a
folder here holds its RTL and test changes as a patch that make applies to a
copy of the checkout, a script on the frozen routed database, and its own
sign-off configuration with the same limits, a ``[frozen]`` table and its own
targets.

Release 1.3 was such an ECO on release 1.2's routed layout, written before
this rule, inside its own commit. ``release_1.3`` keeps what builds it again:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``commit``
     - the commit of release 1.3
   * - ``rtl.sha256``
     - the sums of that commit's RTL, written by ``scripts/release_tree.sh sums 1.3``
   * - ``lane_pair.toml``, ``kimbolton.toml``
     - release 1.3's sign-off configurations, with the ``[frozen]`` tables that
       hold each level to release 1.2's routed database

``make signoff RELEASE=1.3`` extracts that commit into
``build/release_1.3/tree``, checks its RTL against the sums and its sign-off
configurations against the two here, and runs its own ``make signoff`` there.
That builds release 1.2 from its RTL in ``build/base`` of the tree, applies
release 1.3's RTL change and patch scripts, and signs off both levels, as in
run full-12 (about two and a half hours on eight threads). It needs the
repository's history, which a clone carries.
