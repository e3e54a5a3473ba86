Reference model
===============

The reference model in ``model/mud_model.py`` computes, bit for bit, the
arithmetic of the Dragonfish-MUD specification (section Arithmetic) for one
record: the NCO phase and the quarter sine table, regeneration of every user
from the previous stage's soft pseudo-symbols, the residual with its 32-user
sum and 14-bit saturation, detection with add-back, derotation, matched
filter and the gain ``G(A)``, and the soft decisions packed into output
words. Stage 1 regenerates from zero symbols and the output words come from
stage 3.

We use integer arithmetic only, vectorized over users and samples with
numpy ``int64``. The largest intermediate is the product ``y[k] * G(A)``,
below 2**42 for any input, far inside the ``int64`` range. ``rshift`` is
an arithmetic right shift after adding half an LSB, which is the floor
rounding that the specification asks for, negative values included. A
record runs in about 0.2 s.

Run ``pip install -r model/requirements.txt`` when numpy or pytest is
missing.

Debug dump
----------

For the RTL engineers the model writes the internal values of one record::

   python3 model/mud_model.py dump CASE RECORD OUTDIR

``CASE`` is a folder name under ``tests/cases`` (or a path to a case folder)
and ``RECORD`` is the record index in stream order, as in ``records.hex``.
A dropped record has no model run and the command exits with an error. All
files are ``$readmemh`` text, one value a line, two's complement where signed.

============================= ============= ====== =================================================
file                          lines         digits value
============================= ============= ====== =================================================
``theta_uU.hex``              3,123         5      ``theta(n)`` of user U
``regen_sS_uU.hex``           3,123         6      ``{rQ[11:0], rI[11:0]}`` of user U in stage S
``residual_sS.hex``           3,072         7      ``{Q[13:0], I[13:0]}`` of ``e(n)`` in stage S
``soft_sS.hex``               32 x 256      4      ``s_new[k]`` written by stage S, user-major
============================= ============= ====== =================================================

Stage numbers run from 1 to 3 and users from 0 to 31. Stage 1 regenerates
from zero symbols, so its ``regen`` files hold zeros and its residual is the
record itself.

Channel and cases
-----------------

The channel generator draws, for each of the 32 users, an amplitude from 12
to 40, a phase and a frequency over their full 16-bit range, a timing from 0
to 15 and 256 random data bits ``a[k]``. Each user is sent as the principal
Laurent component with pseudo-symbols ``j**k * c[k]``, where
``c[k] = c[k-1] * a[k]`` and ``c[-1] = 1``, at its amplitude, timing and
carrier. The carrier uses the same integer phase ``theta(n)`` as the model.
The users are summed, Gaussian noise of 2 LSB per component is added, and
the result is rounded and clipped to 10 bits. With these amplitudes the
standard deviation of a record is about 120 LSB and none of the committed
records reaches the 10-bit limit.

``model/make_cases.py`` writes the four cases under ``tests/cases`` from
fixed seeds, and ``tests/cases/README.rst`` gives their file format. We use
numpy's legacy ``RandomState`` because its streams are frozen across numpy
versions, so the committed files can be regenerated exactly. Short and long
records of the framing case are generated the same way at their own length.

Tests
-----

``python3 -m pytest -q model`` runs the tests below. The last run gave 15
passed and 4 failed.

============================================ ====== ===========================================================
test                                         result what it checks
============================================ ====== ===========================================================
model matches literal transcription          pass   a per-sample Python transcription of the specification
                                                    gives the same stage 3 symbols and words (32 users)
single user, every symbol (4 users)          3 of 4 every ``d[k]`` of a clean single user has the sign of
                                             fail   ``a[k]``
single user, symbols peaking in the record   pass   the same for every symbol whose pulse peak (tap 24) lies
                                                    before sample 3,072
PIC lowers the bit error rate                fail   stage 3 bit error rate below stage 1 on at least one of
                                                    the four workload records
cancellation recovers weaker strong user     pass   a user of amplitude 40 under one of 120 (30 more at 2)
                                                    has fewer errors after stage 2 than after stage 1
cases match a fresh run                      pass   the committed case files equal a regeneration into a
                                                    temporary folder
expected words from stream files             pass   reading ``stream.hex`` and ``params.hex`` back through
                                                    the model gives ``expected.hex``
dump files                                   pass   file count, line counts and widths of a dump, and its
                                                    ``soft_s3`` gives the expected words
============================================ ====== ===========================================================

Both single-user tests fail on at least 252 symbols of every user when the
axis rule is replaced by ``j**-k``. The case comparison fails when one digit of a
committed ``expected.hex`` is changed. These variants were run once and are
not committed.

Bit error rates
---------------

The rates below count a decision as wrong when its sign differs from the
data bit (zero counts as wrong), over all 32 users and 256 symbols of a
record. They were produced by ``python3 model/make_cases.py --ber``.

========= ====== ======= ======= =======
case      record stage 1 stage 2 stage 3
========= ====== ======= ======= =======
workload  0      0.4854  0.4980  0.4982
workload  1      0.4819  0.4973  0.4995
workload  2      0.4785  0.4872  0.4832
workload  3      0.4779  0.4882  0.4888
single    0      0.4816  0.4852  0.4824
offsets   0      0.4827  0.4933  0.4872
offsets   1      0.4735  0.4890  0.4863
framing   1      0.4690  0.4912  0.4869
framing   3      0.4916  0.4910  0.4904
========= ====== ======= ======= =======

For the near-far record of the cancellation test (4 records, seed 5, user 0
at amplitude 120, user 1 at 40), the errors in 1,024 symbols per user are:

====== ======= ======= =======
user   stage 1 stage 2 stage 3
====== ======= ======= =======
0      6       39      5
1      427     263     416
====== ======= ======= =======

Findings
--------

* With 32 users of amplitude 12 to 40 sharing the band, a user's matched
  filter output carries the other users at about the same weight as its own
  signal, so stage 1 is close to guessing. Cancellation cannot help when
  nearly half the estimates are wrong, and stage 3 is worse than stage 1 on
  eight of the nine records. Framing record 3 is 10 errors in 8,192 lower,
  which is within the spread of the other records.
* Regeneration uses every estimate at full weight. Each wrong estimate of a
  weak user carries part of the strong users' signal, and removing it also
  removes part of the strong users from their own detection input. In the
  near-far record stage 2 therefore helps user 1 and hurts user 0, and
  stage 3 returns close to stage 1. A weighting of the regenerated symbols
  by their reliability, or a partial cancellation factor, would be needed
  for stage 3 to keep the gain of stage 2.
* The pulse of symbol 255 peaks at sample ``3,084 + T`` and the pulse of
  symbol 254 at ``3,072 + T``, both past the end of the record, so their
  decisions rest on a few tail samples. In the single-user test symbol 255
  has the wrong sign at timings 0 and 3, and symbols 254 and 255 at timing
  15, while every earlier symbol is right. In the later
  stages the samples past 3,071 carry only the user's own regeneration,
  which reinforces the previous estimate of these symbols.

Not covered
-----------

* The quarter table and the channel use floating-point sine and exponential
  functions. A different platform could in principle round one case sample
  differently, which the case comparison test would report.
* The model covers the arithmetic and, in ``frame_stream``, which records
  of a beat stream complete and whether a record cut by a reset sets
  ``DROP``. Parameter set selection and the decision stream handshake are
  left to the testbench.
