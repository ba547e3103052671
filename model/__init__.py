"""Bit-exact reference model of the level-0 decision unit."""

from .link import (ORBIT_LENGTH, SOURCE_LANES, SourceLink, crc8, make_frame, check_frame,
                   frame_lanes, frame_payload, frame_bunch_id)
from .settings import Settings, FIELD_NAMES, COMPARISONS, OPERATIONS
from .l0du import (DecisionUnit, Prescaler, base_fields, compound, compound_fields,
                   decision_word, decision_word_crc, evaluate_conditions, muon_sort,
                   output_lanes)
from .readout import Frame, frame_words, build_packet, packetize
