# Square outline for the outline check

export DIE_AREA = 0 0 182 182
export CORE_AREA = 1.08 1.08 180.954 180.9
