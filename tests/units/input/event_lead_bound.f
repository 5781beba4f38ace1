-f tests/units/input/event_lead.f
