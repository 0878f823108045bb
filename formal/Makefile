# ============================================================================
# Makefile
# Murphi window protocol models
# ============================================================================

.PHONY: model model-broken model-variants

model:
	./run_models.sh

model-broken:
	./run_models.sh --broken

model-variants:
	./run_models.sh --variants
