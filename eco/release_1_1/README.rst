Release 1.1 ECO
===============

These are the scripts, patches and sign-off configuration of release 1.1's
functional ECO on release 1.0's routed database, as they stood at commit 9c2f0bc
(tag v1.1). They run from a checkout of that commit, where ``make`` applies the
patches to a copy of the sources and ``make signoff`` judges the result with
``signoff/flatiron_vtm_eco1.toml``. The folders here keep those paths.

Main builds every release since 1.2 as a new layout from its own sources, which
hold release 1.1's function, so neither its build nor continuous integration reads
this folder. Run record r20 describes the ECO.
