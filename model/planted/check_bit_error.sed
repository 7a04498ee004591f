s/if (\$countones(syndrome) == 1) return ECC_CORRECTED;/if ($countones(syndrome) == 1) return ECC_UNCORRECTABLE;/
