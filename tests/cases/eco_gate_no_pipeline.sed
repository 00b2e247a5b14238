# Bad input for the patched probe bench: the loader gate no longer opens for
# the insert pipeline, so it closes on the edge after a beat is taken.
s/assign gate_enable = accept | pipeline_busy | /assign gate_enable = accept | /
