Fit residue inside the subtraction span
=======================================

The specification said that inside +/-15 bins the fit leaves at most 0.023
of the peak (-32.8 dB), because the fraction moves in steps of 1/8 bin. The
residue was measured again in the bit-exact model (``model/demod_model.py``
at ``a5e1f70``) with a scratch script that was not kept.

Set-up: one noiseless tone of the given amplitude after input scaling,
``CONTEXT`` 0, the table's chirp bytes (words 128 to 191) set to 0, then the
first scan, fit and subtraction. The residue is the largest magnitude left
within +/-15 bins of the peak, over the fitted amplitude ``|(ai, aq)|``.

- Sweep: fraction from -0.50 to +0.50 bin in steps of 0.01, 12 phases, bins
  0, 37, 128, 300, 511, 700, 901 and 1000.
- Random search: 40,000 tones with amplitude from 4,000 to 16,383, and
  16,000 each from 2,000 to 4,000 and from 8,000 to 16,383, with fraction,
  phase and bin drawn uniformly.

.. list-table::
   :header-rows: 1

   * - Amplitude
     - Sweep, largest residue
     - Where
   * - 1,000
     - 0.0577 (-24.8 dB)
     - fraction +0.34, bin 700
   * - 2,000
     - 0.0445 (-27.0 dB)
     - fraction -0.25, bin 128
   * - 3,000
     - 0.0359 (-28.9 dB)
     - fraction +0.40, bin 37
   * - 4,000
     - 0.0325 (-29.8 dB)
     - fraction +0.41, bin 901
   * - 6,000
     - 0.0301 (-30.4 dB)
     - fraction -0.29, bin 511
   * - 8,000
     - 0.0283 (-31.0 dB)
     - fraction -0.33, bin 300
   * - 12,000
     - 0.0254 (-31.9 dB)
     - fraction -0.43, bin 901
   * - 16,000
     - 0.0235 (-32.6 dB)
     - fraction -0.44, bin 0

The random search found at most 0.0314 from 4,000 up (at 5,103), 0.0413
from 2,000 to 4,000 and 0.0268 from 8,000 up. A sweep at amplitude 12,000
over 201 fractions and six phases at bin 300 gave 0.0243, with 22 of 1,206
tones above 0.023. The fit picks the 1/8-bin step of largest energy, which
is not always the nearest, and the rounding of the fit and of the
subtraction adds a part that grows as the tone weakens.

From these runs the specification gave 0.033 (-29.6 dB) for amplitudes from
4,000 to 16,383, 0.045 from 2,000 and 0.058 at 1,000, written as "at most"
although they were only the largest figures found. The 0.071 beyond 15 bins
and the near-far table were not measured again.

Weak tones above those figures
------------------------------

Two tones, with the same set-up, exceed the weak-tone figures. Each 24-bit
component is ``round(512*A*cos(t))`` and ``round(512*A*sin(t))`` with
``t = 2*pi*k*n/1024 + phi`` for ``n`` from 0 to 255. Both were run again in
the model at ``6b18ce3`` (model file last changed at ``d82b35a``) with a
scratch script that was not kept:

.. list-table::
   :header-rows: 1

   * - ``A``
     - ``k``
     - ``phi``
     - Peak bin
     - Candidate
     - Residue
   * - 1,000
     - 300.31832
     - 0.86052 rad
     - 300
     - 8
     - 0.0639 (-23.9 dB)
   * - 2,056.5
     - 961.2622
     - 5.654 rad
     - 961
     - 5
     - 0.0478 (-26.4 dB)

Near a change of the fit's chosen step the residue jumps with small changes
of frequency and phase, so a sweep or random search finds the worst tone
only by chance, and a figure set at the largest value found can be
exceeded. The report that gave these tones also gives a search of about
460,000 tones in each amplitude class with nothing above 0.033 from 4,000
to 16,383 (largest 0.0321); that search was not run here. The RTL's reports
were not compared for these two tones here.

The specification now keeps 0.033 for 4,000 to 16,383 and gives 0.048
(-26.4 dB) between 2,000 and 4,000 and 0.064 (-23.9 dB) at 1,000, stated as
values found by search and not as limits. No bound derived from the
rounding is given.
