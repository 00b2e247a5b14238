# Bad input for the patched probe bench: the registered reset no longer opens
# the loader gate.
s/ | (state == FINISH) | reset;/ | (state == FINISH);/
