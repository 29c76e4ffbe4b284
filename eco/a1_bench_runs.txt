# Sign-off takes at most twelve runs, so the two second seeds of A0 give way to the A1 runs.
-+test=bins +seed=3
-+test=reset_converter +seed=2
+test=pilot_hold
+test=clip
