Release 1.7.1
=============

Release 1.7.1 is release 1.7's design with one change to the flow: ``make
signoff``, ``make ci`` and ``make model`` first run ``tools/packages.sh``,
which installs the Debian packages that they call (``rumur`` and ``gcc``
for the protocol models, ``z3`` for the ECO's register comparison) where
they are missing, or names them and stops the set at once where the user
may not install them (``tools/README.rst``). The RTL, the patches, the
layouts and the committed views are release 1.7's.

The release run
---------------

The release run checked commit ``692bdac`` out into an empty folder with
the locked limits beside it and ran ``make signoff`` as root on this
machine, which had no ``rumur`` when the run began. The first step
installed it::

    PASS packages (2 s)

    not on the PATH: rumur; installing the Debian packages rumur
    installed rumur; on the PATH: z3 rumur cc

The run then rebuilt release 1.3's engine and top, signed both off, ran
the project's checks on them, made the ECO on the rebuilt top, signed it
off and checked it, with the protocol models on the ECO's patched copy
(``make model-eco``: every model as expected, each broken model's
counterexample found), the kit's extra DRC rules and the stricter antenna
deck. It ended with 37 steps passed and none failed, in 77 minutes on 15
cores::

    37 passed, 0 failed

The final netlists and DEFs came out byte for byte equal to release 1.7's
(by sha1 prefix: engine ``6ae401124a6b`` and ``8005f6867717``, release
1.3's top ``02d421a2dfb9`` and ``556a807877c4``, the ECO top
``b8495ee4f8d2`` and ``b8aca061918b``), so every figure of
``release_1_7.rst`` holds for release 1.7.1.

Sign-off
--------

In the release run::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

with the ECO top's ``goals`` at setup +0.622 ns and hold +0.061 ns, and
129.14 mW. Then ``signoff run --release`` on the same checkout::

    SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tororo_smc_credit_error: 33 passed; not applicable: faults

The ``--release`` runs note that the kit's extra rules were not run in
them, as the design has over 10,000 cells.

``make eco-extra-drc`` ran the kit's extra rules on the ECO top in the
release run (drc 3 of 3 passed, 750 s), and ``make eco-strict-antenna``
ran the stricter antenna deck on its GDS (0 markers of 31 rules, 640 s).

The package step's failure
--------------------------

On the same machine before the run, with no ``rumur`` installed, a copy of
the working tree was run as the user ``nobody``, who may not install
packages. ``flow/checks.sh signoff`` stopped at its first step, in under a
second::

    FAIL packages (0 s), last lines of build/signoff/packages.log:
        FAIL: not on the PATH: rumur; this user can't install packages, so install the Debian packages rumur (apt-get install rumur)
    failed: packages
    0 passed, 1 failed

and ``make model`` stopped before the models with the same line.
``tools/packages.sh foo`` fails with ``no Debian package is known for the
command 'foo'``.

CI
--

``.ci/run`` on a clean clone of commit ``bf7b3e3`` with an empty HOME
passed 15 of 15, the package step among them, in 10 minutes.

Nothing stands in ``signoff/pending``.
